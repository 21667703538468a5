module mgmt_card (
    input  logic          clk_core,
    input  logic          rst_core,
    input  logic          clk_ref,
    input  logic          rst_ref,

    input  logic          bmc_sck,
    input  logic          bmc_csn,
    input  logic          bmc_mosi,
    output logic          bmc_miso,
    output logic          bmc_alert_n,

    output logic          mdc,
    output logic          mdio_o,
    output logic          mdio_oe,
    input  logic          mdio_i,
    output logic          phy_rst_n,

    output logic          flash_csn,
    output logic          flash_mosi,
    input  logic          flash_miso,

    output logic [31:0]   card_ip,
    output logic [3:0]    port_enable,
    output logic [191:0]  station_mac,

    input  logic [1:0]    link_up,
    input  logic [1:0]    link_lost,
    input  logic [15:0]   link_epoch,
    input  logic [3:0]    port_lost,
    input  logic [23:0]   port_status,

    // counters at the widths of their sources in qf_card_top
    input  logic [127:0]  link_counters,
    input  logic [31:0]   link_bytes,
    input  logic [63:0]   frames_sent,
    input  logic [63:0]   bytes_sent,
    input  logic [63:0]   frames_received,
    input  logic [63:0]   pause_received,
    input  logic [63:0]   arp_answered,
    input  logic [63:0]   down_transitions,
    input  logic [63:0]   fcs_errors,
    input  logic [63:0]   arp_dropped,
    input  logic          port_counts_reset,
    input  logic [639:0]  lane_counters,
    input  logic [7:0]    task_open,
    input  logic [7:0]    lane_release,
    input  logic [23:0]   lane_status,
    input  logic [1:0]    frame_discard
);

    logic [1:0]   link_select;
    logic [7:0]   lane_select;
    logic [3:0]   port_select;
    logic [7:0]   kind_select;
    logic [31:0]  link_taps;
    logic [127:0] lane_taps;
    logic [63:0]  port_taps;

    for (genvar p = 0; p < 4; p++) begin : g_port
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (port_select[p]),
            .kind     (kind_select),
            .counters ({arp_dropped[16*p +: 16], fcs_errors[16*p +: 16], down_transitions[16*p +: 16],
                        arp_answered[16*p +: 16], pause_received[16*p +: 16], frames_received[16*p +: 16],
                        bytes_sent[16*p +: 16], frames_sent[16*p +: 16]}),
            .selected (port_taps[16*p +: 16])
        );
    end

    for (genvar n = 0; n < 2; n++) begin : g_link
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (link_select[n]),
            .kind     (kind_select),
            .counters ({48'd0, link_counters[64*n + 48 +: 16], link_counters[64*n + 16 +: 16],
                        link_counters[64*n +: 16], link_bytes[16*n +: 16], link_counters[64*n + 32 +: 16]}),
            .selected (link_taps[16*n +: 16])
        );
    end

    for (genvar l = 0; l < 8; l++) begin : g_lane
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (lane_select[l]),
            .kind     (kind_select),
            .counters ({32'd0, lane_counters[80*l + 64 +: 16], lane_counters[80*l + 48 +: 16],
                        lane_counters[80*l + 32 +: 16], lane_counters[80*l + 16 +: 16],
                        lane_counters[80*l +: 16], 16'd0}),
            .selected (lane_taps[16*l +: 16])
        );
    end

    mgmt management (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .rst_logic       (rst_core),
        .clk_ref         (clk_ref),
        .rst_ref         (rst_ref),
        .bmc_sck         (bmc_sck),
        .bmc_csn         (bmc_csn),
        .bmc_mosi        (bmc_mosi),
        .bmc_miso        (bmc_miso),
        .bmc_alert_n     (bmc_alert_n),
        .mdc             (mdc),
        .mdio_o          (mdio_o),
        .mdio_oe         (mdio_oe),
        .mdio_i          (mdio_i),
        .phy_rst_n       (phy_rst_n),
        .flash_csn       (flash_csn),
        .flash_mosi      (flash_mosi),
        .flash_miso      (flash_miso),
        .reset_request   (),
        .card_ip         (card_ip),
        .port_enable     (port_enable),
        .station_mac     (station_mac),
        .link_up         (link_up),
        .link_lost       (link_lost),
        .link_epoch      (link_epoch),
        .link_ack        (32'd0),
        .port_lost       (port_lost),
        .port_status     (port_status),
        .lane_owned      (8'd0),
        .lane_owner_link (8'd0),
        .lane_task_ended (8'd0),
        .lane_port       (16'd0),
        .lane_owner_tag  (128'd0),
        .task_error      (8'd0),
        .task_open       (task_open),
        .lane_release    (lane_release),
        .lane_status     (lane_status),
        .frame_discard   (frame_discard),
        .link_select     (link_select),
        .lane_select     (lane_select),
        .port_select     (port_select),
        .kind_select     (kind_select),
        .link_taps       (link_taps),
        .lane_taps       (lane_taps),
        .port_taps       (port_taps),
        .port_restart    (port_counts_reset)
    );

endmodule
