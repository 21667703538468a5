module udp_mac_top #(
    parameter int LANES      = 8,
    parameter int PORTS      = 4,
    parameter int DESC_WIDTH = 242
) (
    input  logic                        clk_tx,
    input  logic                        clk_tx90,
    input  logic                        rst_tx,
    input  logic                        clk_core,
    input  logic                        rst_core,

    input  logic [LANES-1:0]            rd_desc_valid,
    input  logic [LANES*DESC_WIDTH-1:0] rd_desc,
    output logic [LANES-1:0]            rd_desc_pop,
    input  logic [LANES*32-1:0]         rd_data,
    output logic [LANES-1:0]            rd_data_pop,

    input  logic [PORTS*48-1:0]         station_mac,
    input  logic [31:0]                 card_ip,
    input  logic [PORTS-1:0]            rxc_fault,
    output logic [PORTS-1:0]            port_down,
    output logic [PORTS*4-1:0]          inband_status,
    output logic [PORTS*32-1:0]         frames_sent,
    output logic [PORTS*48-1:0]         bytes_sent,

    output logic [PORTS-1:0]            eth_txc,
    output logic [PORTS-1:0]            eth_tx_ctl,
    output logic [PORTS*4-1:0]          eth_txd,
    input  logic [PORTS-1:0]            eth_rxc,
    input  logic [PORTS-1:0]            eth_rx_ctl,
    input  logic [PORTS*4-1:0]          eth_rxd
);

    logic [LANES-1:0] desc_pop [PORTS];
    logic [LANES-1:0] data_pop [PORTS];

    // a lane's head descriptor names one port, so only that port ever pops the lane
    always_comb begin
        rd_desc_pop = '0;
        rd_data_pop = '0;
        for (int p = 0; p < PORTS; p++) begin
            rd_desc_pop = rd_desc_pop | desc_pop[p];
            rd_data_pop = rd_data_pop | data_pop[p];
        end
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        logic [7:0]  tx_data;
        logic        tx_en;
        logic        down_tx;
        logic        rst_rxc;
        // only the status nibble is read until the receive path carries PAUSE and ARP
        /* verilator lint_off UNUSEDSIGNAL */
        logic [7:0]  rx_data;
        /* verilator lint_on UNUSEDSIGNAL */
        logic        rx_dv;
        logic        rx_er;
        logic [3:0]  status_rxc;
        logic        good_rxc;
        logic        good_core;
        logic [31:0] frames_tx;
        logic [47:0] bytes_tx;

        sync_bit down_sync (.clk(clk_tx), .rst(rst_tx), .d(port_down[p]), .q(down_tx));

        udp_mac #(
            .LANES      (LANES),
            .PORT_ID    (p),
            .DESC_WIDTH (DESC_WIDTH)
        ) mac (
            .clk_tx        (clk_tx),
            .rst_tx        (rst_tx),
            .rd_desc_valid (rd_desc_valid),
            .rd_desc       (rd_desc),
            .rd_desc_pop   (desc_pop[p]),
            .rd_data       (rd_data),
            .rd_data_pop   (data_pop[p]),
            .station_mac   (station_mac[48*p +: 48]),
            .card_ip       (card_ip),
            .port_down     (down_tx),
            .tx_data       (tx_data),
            .tx_en         (tx_en),
            .frames_sent   (frames_tx),
            .bytes_sent    (bytes_tx)
        );

        reset_sync rxc_reset (.clk(eth_rxc[p]), .rst_in(rst_tx), .rst_out(rst_rxc));

        rgmii_io io (
            .clk_tx   (clk_tx),
            .clk_tx90 (clk_tx90),
            .rst_tx   (rst_tx),
            .tx_data  (tx_data),
            .tx_en    (tx_en),
            .tx_er    (1'b0),
            .txc      (eth_txc[p]),
            .tx_ctl   (eth_tx_ctl[p]),
            .txd      (eth_txd[4*p +: 4]),
            .rxc      (eth_rxc[p]),
            .rst_rxc  (rst_rxc),
            .rx_ctl   (eth_rx_ctl[p]),
            .rxd      (eth_rxd[4*p +: 4]),
            .rx_data  (rx_data),
            .rx_dv    (rx_dv),
            .rx_er    (rx_er)
        );

        // in-band status between frames: link, speed (2 is 1000 Mb/s), full duplex
        always_ff @(posedge eth_rxc[p] or posedge rst_rxc) begin
            if (rst_rxc) begin
                status_rxc <= '0;
                good_rxc   <= 1'b0;
            end else if (!rx_dv && !rx_er) begin
                status_rxc <= rx_data[3:0];
                good_rxc   <= rx_data[0] && rx_data[2:1] == 2'b10 && rx_data[3];
            end
        end

        sync_bit good_sync (.clk(clk_core), .rst(rst_core), .d(good_rxc), .q(good_core));
        sync_bit #(.WIDTH(4)) status_sync (.clk(clk_core), .rst(rst_core), .d(status_rxc), .q(inband_status[4*p +: 4]));

        assign port_down[p] = ~good_core | rxc_fault[p];

        // counters reach clk_core as snapshots held until the core side has taken them
        logic        snap_req;
        logic        snap_ack;
        logic        req_core;
        logic        ack_tx;
        logic [79:0] snapshot;

        always_ff @(posedge clk_tx or posedge rst_tx) begin
            if (rst_tx) begin
                snap_req <= 1'b0;
                snapshot <= '0;
            end else if (ack_tx == snap_req) begin
                snap_req <= ~snap_req;
                snapshot <= {bytes_tx, frames_tx};
            end
        end

        sync_bit req_sync (.clk(clk_core), .rst(rst_core), .d(snap_req), .q(req_core));

        always_ff @(posedge clk_core or posedge rst_core) begin
            if (rst_core) begin
                snap_ack                 <= 1'b0;
                frames_sent[32*p +: 32] <= '0;
                bytes_sent[48*p +: 48]  <= '0;
            end else if (req_core != snap_ack) begin
                snap_ack                 <= ~snap_ack;
                frames_sent[32*p +: 32] <= snapshot[31:0];
                bytes_sent[48*p +: 48]  <= snapshot[79:32];
            end
        end

        sync_bit ack_sync (.clk(clk_tx), .rst(rst_tx), .d(snap_ack), .q(ack_tx));
    end

endmodule
