module mgmt #(
    parameter int PHY_RESET_CYCLES     = 250_000,
    parameter int FLASH_TIMEOUT_CYCLES = 300_000_000,
    parameter int MDC_HALF_PERIOD      = 20
) (
    input  logic          clk_core,
    input  logic          rst_core,
    input  logic          rst_logic,
    input  logic          clk_ref,
    input  logic          rst_ref,

    // bmc register port
    input  logic          bmc_sck,
    input  logic          bmc_csn,
    input  logic          bmc_mosi,
    output logic          bmc_miso,
    output logic          bmc_alert_n,

    // phy management
    output logic          mdc,
    output logic          mdio_o,
    output logic          mdio_oe,
    input  logic          mdio_i,
    output logic          phy_rst_n,

    // configuration flash, clock through USRMCLK
    output logic          flash_csn,
    output logic          flash_mosi,
    input  logic          flash_miso,

    // domain resets held or pulsed from RESET
    output logic [7:0]    reset_request,

    // settings, port p in slice p
    output logic [31:0]   card_ip,
    output logic [3:0]    port_enable,
    output logic [191:0]  station_mac,

    // status, link n, port p and lane l in slice n, p and l
    input  logic [1:0]    link_up,
    input  logic [1:0]    link_lost,
    input  logic [15:0]   link_epoch,
    input  logic [31:0]   link_ack,
    input  logic [3:0]    port_lost,
    input  logic [23:0]   port_status,
    input  logic [7:0]    lane_owned,
    input  logic [7:0]    lane_owner_link,
    input  logic [7:0]    lane_task_ended,
    input  logic [15:0]   lane_port,
    input  logic [127:0]  lane_owner_tag,
    input  logic [7:0]    task_error,

    // task events of lane l, its status at the release in slice 3l
    input  logic [7:0]    task_open,
    input  logic [7:0]    lane_release,
    input  logic [23:0]   lane_status,

    // DATA frames discarded, link n in slice n
    input  logic [1:0]    frame_discard,

    // counter taps, link n, lane l and port p in slice n, l and p
    // A tap registers its select and kind_select[k], holds the low 16 bits of counter k of
    // its block in the cycle after and is 0 otherwise. Link counter 5 and lane counters 0
    // and 6 are counted here from events, so no tap carries them.
    output logic [1:0]    link_select,
    output logic [7:0]    lane_select,
    output logic [3:0]    port_select,
    output logic [7:0]    kind_select,
    input  logic [31:0]   link_taps,
    input  logic [127:0]  lane_taps,
    input  logic [63:0]   port_taps,
    input  logic          port_restart
);

    localparam logic [31:0] ID_VALUE = 32'h52514601;

    // phy reset, released a fixed time after the power-on counter and never again
    localparam int PHY_WIDTH = $clog2(PHY_RESET_CYCLES + 1);

    logic [PHY_WIDTH-1:0] phy_count;

    always_ff @(posedge clk_ref or posedge rst_ref) begin
        if (rst_ref) begin
            phy_count <= '0;
            phy_rst_n <= 1'b0;
        end else if (!phy_rst_n) begin
            phy_count <= phy_count + 1'b1;
            if (phy_count == PHY_WIDTH'(PHY_RESET_CYCLES - 1))
                phy_rst_n <= 1'b1;
        end
    end

    // register port
    logic        wr_en;
    logic [15:0] wr_addr;
    logic [31:0] wr_data;
    logic        rd_req;
    logic [15:0] rd_addr;
    logic        rd_first;
    logic        rd_valid;
    logic [31:0] rd_data;
    logic        rd_commit;
    logic [15:0] commit_addr;

    mgmt_spi spi (
        .clk         (clk_core),
        .rst         (rst_core),
        .bmc_sck     (bmc_sck),
        .bmc_csn     (bmc_csn),
        .bmc_mosi    (bmc_mosi),
        .bmc_miso    (bmc_miso),
        .wr_en       (wr_en),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .rd_req      (rd_req),
        .rd_addr     (rd_addr),
        .rd_first    (rd_first),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data),
        .rd_commit   (rd_commit),
        .commit_addr (commit_addr)
    );

    // register storage
    logic [12:0] alert;
    logic [12:0] alert_mask;
    logic [12:0] alert_event;
    logic [31:0] mac_lo [4];
    logic [15:0] mac_hi [4];
    logic        mdio_read;
    logic [4:0]  mdio_phy;
    logic [4:0]  mdio_register;
    logic [15:0] mdio_write_data;
    logic        mdio_start;
    logic        mdio_busy;
    logic        mdio_done;
    logic [15:0] mdio_read_data;
    logic        mdio_read_valid;
    logic [23:0] flash_addr;
    logic [24:0] flash_length;
    logic [31:0] jump_crc;
    logic        flash_busy;
    logic        flash_cmd_write;
    logic [7:0]  reset_hold;
    logic [7:0]  reset_pulse;
    logic [3:0]  pulse_count;

    logic write_here;
    logic page_write;

    assign write_here      = wr_en && wr_addr[15:8] == 8'h00;
    assign flash_cmd_write = write_here && wr_addr[7:0] == 8'h40;
    assign page_write      = write_here && wr_addr[7:6] == 2'b10 && !flash_busy;

    // register writes, decoded and registered where they leave the port
    // The settings sit beside their loads across the card, so each one is loaded from a
    // registered strobe and registered data, and a write takes effect a cycle after the
    // port presents it. The flash command and the page buffer are registered in the
    // flash controller, so they keep the same cycle.
    logic        write_alert;
    logic        write_mask;
    logic        write_ip;
    logic        write_enable;
    logic        write_reset;
    logic [3:0]  write_mac_lo;
    logic [3:0]  write_mac_hi;
    logic        write_mdio;
    logic        write_flash_addr;
    logic        write_flash_length;
    logic        write_jump_crc;
    logic [31:0] write_data;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            write_alert        <= 1'b0;
            write_mask         <= 1'b0;
            write_ip           <= 1'b0;
            write_enable       <= 1'b0;
            write_reset        <= 1'b0;
            write_mac_lo       <= '0;
            write_mac_hi       <= '0;
            write_mdio         <= 1'b0;
            write_flash_addr   <= 1'b0;
            write_flash_length <= 1'b0;
            write_jump_crc     <= 1'b0;
        end else begin
            write_alert        <= write_here && wr_addr[7:0] == 8'h02;
            write_mask         <= write_here && wr_addr[7:0] == 8'h03;
            write_ip           <= write_here && wr_addr[7:0] == 8'h04;
            write_enable       <= write_here && wr_addr[7:0] == 8'h05;
            write_reset        <= write_here && wr_addr[7:0] == 8'h06;
            for (int p = 0; p < 4; p++) begin
                write_mac_lo[p] <= write_here && wr_addr[7:0] == 8'(8 + 2 * p);
                write_mac_hi[p] <= write_here && wr_addr[7:0] == 8'(9 + 2 * p);
            end
            write_mdio         <= write_here && wr_addr[7:0] == 8'h30;
            write_flash_addr   <= write_here && wr_addr[7:0] == 8'h41;
            write_flash_length <= write_here && wr_addr[7:0] == 8'h42;
            write_jump_crc     <= write_here && wr_addr[7:0] == 8'h45;
        end
    end

    always_ff @(posedge clk_core)
        write_data <= wr_data;

    // settings
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            alert_mask      <= '0;
            card_ip         <= 32'h0A000002;
            port_enable     <= 4'hF;
            for (int p = 0; p < 4; p++) begin
                mac_lo[p] <= 32'(p);
                mac_hi[p] <= 16'h0200;
            end
            mdio_read       <= 1'b0;
            mdio_phy        <= '0;
            mdio_register   <= '0;
            mdio_write_data <= '0;
            flash_addr      <= '0;
            flash_length    <= '0;
            jump_crc        <= '0;
            reset_hold      <= '0;
        end else begin
            if (write_mask)
                alert_mask <= write_data[12:0];
            if (write_ip)
                card_ip <= write_data;
            if (write_enable)
                port_enable <= write_data[3:0];
            if (write_reset)
                reset_hold <= write_data[7:0];
            for (int p = 0; p < 4; p++) begin
                if (write_mac_lo[p])
                    mac_lo[p] <= write_data;
                if (write_mac_hi[p])
                    mac_hi[p] <= write_data[15:0];
            end
            if (write_mdio && !mdio_busy) begin
                mdio_read       <= write_data[26];
                mdio_phy        <= write_data[25:21];
                mdio_register   <= write_data[20:16];
                mdio_write_data <= write_data[15:0];
            end
            if (!flash_busy) begin
                if (write_flash_addr)
                    flash_addr <= write_data[23:0];
                if (write_flash_length)
                    flash_length <= write_data[24:0];
                if (write_jump_crc)
                    jump_crc <= write_data;
            end
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_mac
        assign station_mac[48*p +: 48] = {mac_hi[p], mac_lo[p]};
    end

    // domain resets
    // The request is registered because it drives the asynchronous inputs of the domains'
    // reset synchronizers. A pulse lasts 16 cycles, and a new pulse write restarts it.
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            reset_pulse   <= '0;
            pulse_count   <= '0;
            reset_request <= '0;
        end else begin
            if (write_reset && write_data[15:8] != 8'd0) begin
                reset_pulse <= reset_pulse | write_data[15:8];
                pulse_count <= '1;
            end else if (pulse_count != 4'd0) begin
                pulse_count <= pulse_count - 4'd1;
            end else begin
                reset_pulse <= '0;
            end
            reset_request <= reset_hold | reset_pulse;
        end
    end

    // status, registered on entry
    // The link epoch and acknowledge arrive through the Gray decoders of the link
    // receivers, so they are registered before any logic.
    logic [1:0]  link_up_in;
    logic [1:0]  link_lost_in;
    logic [15:0] link_epoch_in;
    logic [31:0] link_ack_in;
    logic [3:0]  port_lost_in;
    logic [23:0] port_status_in;

    always_ff @(posedge clk_core) begin
        link_up_in     <= link_up;
        link_lost_in   <= link_lost;
        link_epoch_in  <= link_epoch;
        link_ack_in    <= link_ack;
        port_lost_in   <= port_lost;
        port_status_in <= port_status;
    end

    // alerts
    logic [1:0]  link_lost_last;
    logic [15:0] link_epoch_last;
    logic [3:0]  port_up;
    logic        primed;
    logic        flash_done;
    logic        flash_refused_event;
    logic        jump_fail_event;

    for (genvar p = 0; p < 4; p++) begin : g_port_up
        assign port_up[p] = port_status_in[6*p + 5];
    end

    always_comb begin
        alert_event[1:0]  = link_lost_in & ~link_lost_last;
        alert_event[2]    = link_epoch_in[7:0] != link_epoch_last[7:0];
        alert_event[3]    = link_epoch_in[15:8] != link_epoch_last[15:8];
        alert_event[7:4]  = port_lost_in;
        alert_event[8]    = flash_done;
        alert_event[9]    = flash_refused_event;
        alert_event[10]   = jump_fail_event;
        alert_event[11]   = mdio_done;
        alert_event[12]   = |task_error;
        if (!primed)
            alert_event[7:0] = '0;
    end

    // The status inputs are sampled for one cycle after a reset before edges count. The
    // status comes from the logic behind management, so its own reset holds them off too.
    // The entry flops delay the status by a cycle, so the hold does as well.
    logic settling;

    always_ff @(posedge clk_core or posedge rst_logic) begin
        if (rst_logic) begin
            settling <= 1'b0;
            primed   <= 1'b0;
        end else begin
            settling <= 1'b1;
            primed   <= settling;
        end
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            link_lost_last  <= '0;
            link_epoch_last <= '0;
            alert           <= '0;
            bmc_alert_n     <= 1'b1;
        end else begin
            link_lost_last  <= link_lost_in;
            link_epoch_last <= link_epoch_in;
            if (write_alert)
                alert <= (alert & ~write_data[12:0]) | alert_event;
            else
                alert <= alert | alert_event;
            bmc_alert_n <= ~|(alert & alert_mask);
        end
    end

    // mdio master
    assign mdio_start = write_mdio && write_data[31] && !mdio_busy;

    mgmt_mdio #(.HALF_PERIOD(MDC_HALF_PERIOD)) mdio (
        .clk        (clk_core),
        .rst        (rst_core),
        .start      (mdio_start),
        .read       (write_data[26]),
        .phy        (write_data[25:21]),
        .register   (write_data[20:16]),
        .write_data (write_data[15:0]),
        .busy       (mdio_busy),
        .done       (mdio_done),
        .read_data  (mdio_read_data),
        .read_valid (mdio_read_valid),
        .mdc        (mdc),
        .mdio_o     (mdio_o),
        .mdio_oe    (mdio_oe),
        .mdio_i     (mdio_i)
    );

    // flash update
    logic [3:0]  flash_last_command;
    logic        flash_refused;
    logic        jump_done;
    logic        jump_pass;
    logic        flash_timeout;
    logic [31:0] region_crc;
    logic        page_access;
    logic [31:0] page_rdata;

    assign page_access = (rd_req && rd_addr[15:6] == 10'h002) || (write_here && wr_addr[7:6] == 2'b10);

    mgmt_flash #(.TIMEOUT_CYCLES(FLASH_TIMEOUT_CYCLES)) flash (
        .clk             (clk_core),
        .rst             (rst_core),
        .cmd_write       (flash_cmd_write),
        .cmd_code        (wr_data[3:0]),
        .flash_addr      (flash_addr),
        .flash_length    (flash_length),
        .jump_crc        (jump_crc),
        .busy            (flash_busy),
        .last_command    (flash_last_command),
        .refused         (flash_refused),
        .jump_done       (jump_done),
        .jump_pass       (jump_pass),
        .timeout         (flash_timeout),
        .region_crc      (region_crc),
        .done_event      (flash_done),
        .refused_event   (flash_refused_event),
        .jump_fail_event (jump_fail_event),
        .page_access     (page_access),
        .page_we         (page_write),
        .page_addr       (wr_en ? wr_addr[5:0] : rd_addr[5:0]),
        .page_wdata      (wr_data),
        .page_rdata      (page_rdata),
        .flash_csn       (flash_csn),
        .flash_mosi      (flash_mosi),
        .flash_miso      (flash_miso)
    );

    // counters
    logic        counter_valid;
    logic [31:0] counter_data;

    mgmt_counters counters (
        .clk           (clk_core),
        .rst           (rst_logic),
        .rd_req        (rd_req),
        .rd_addr       (rd_addr),
        .rd_first      (rd_first),
        .rd_valid      (counter_valid),
        .rd_data       (counter_data),
        .rd_commit     (rd_commit),
        .commit_addr   (commit_addr),
        .task_open     (task_open),
        .lane_release  (lane_release),
        .lane_status   (lane_status),
        .frame_discard (frame_discard),
        .link_select   (link_select),
        .lane_select   (lane_select),
        .port_select   (port_select),
        .kind_select   (kind_select),
        .link_taps     (link_taps),
        .lane_taps     (lane_taps),
        .port_taps     (port_taps),
        .port_restart  (port_restart)
    );

    // register words by address, 0x0000 to 0x0047 in groups of eight
    localparam int GROUPS = 9;

    logic [31:0] word [GROUPS][8];
    logic [5:0]  port_word [4];
    logic [31:0] link_word [2];
    logic [31:0] lane_word [8];

    for (genvar p = 0; p < 4; p++) begin : g_port_word
        assign port_word[p] = port_status_in[6*p +: 6];
    end

    for (genvar n = 0; n < 2; n++) begin : g_link_word
        assign link_word[n] = {link_ack_in[16*n +: 16], link_epoch_in[8*n +: 8], 6'd0, link_lost_in[n], link_up_in[n]};
    end

    for (genvar l = 0; l < 8; l++) begin : g_lane_word
        assign lane_word[l] = {lane_owner_tag[16*l +: 16], 11'd0, lane_port[2*l +: 2], lane_task_ended[l],
                               lane_owner_link[l], lane_owned[l]};
    end

    always_comb begin
        for (int g = 0; g < GROUPS; g++)
            for (int i = 0; i < 8; i++)
                word[g][i] = '0;

        word[0][0] = ID_VALUE;
        word[0][1] = {22'd0, mdio_busy, flash_busy, port_up, link_lost_in, link_up_in};
        word[0][2] = {19'd0, alert};
        word[0][3] = {19'd0, alert_mask};
        word[0][4] = card_ip;
        word[0][5] = {28'd0, port_enable};
        word[0][6] = {16'd0, reset_pulse, reset_hold};
        for (int p = 0; p < 4; p++) begin
            word[1][2*p]     = mac_lo[p];
            word[1][2*p + 1] = {16'd0, mac_hi[p]};
            word[2][p]       = {26'd0, port_word[p]};
        end
        word[3][0] = link_word[0];
        word[3][1] = link_word[1];
        for (int l = 0; l < 8; l++)
            word[4][l] = lane_word[l];
        word[6][0] = {mdio_busy, 4'd0, mdio_read, mdio_phy, mdio_register, mdio_write_data};
        word[6][1] = {15'd0, mdio_read_valid, mdio_read_data};
        word[8][0] = {28'd0, flash_last_command};
        word[8][1] = {8'd0, flash_addr};
        word[8][2] = {7'd0, flash_length};
        word[8][3] = {27'd0, flash_timeout, jump_pass, jump_done, flash_refused, flash_busy};
        word[8][4] = region_crc;
        word[8][5] = jump_crc;
    end

    // read select, group and word apart
    logic [GROUPS-1:0] group_select;
    logic [7:0]        word_select;
    logic [2:0]        read_stage;
    logic              read_page;
    logic              read_counter;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            group_select <= '0;
            word_select  <= '0;
        end else begin
            for (int g = 0; g < GROUPS; g++)
                group_select[g] <= rd_req && rd_addr[15:7] == 9'd0 && rd_addr[6:3] == 4'(g);
            for (int i = 0; i < 8; i++)
                word_select[i] <= rd_addr[2:0] == 3'(i);
        end
    end

    // The word copies have no reset, so the group select drives their synchronous reset
    // and the word select their clock enable, and the read mux reduces to an OR.
    logic [31:0] gated [GROUPS][8];
    logic [31:0] register_value;

    always_ff @(posedge clk_core) begin
        for (int g = 0; g < GROUPS; g++)
            for (int i = 0; i < 8; i++)
                if (!group_select[g])
                    gated[g][i] <= '0;
                else if (word_select[i])
                    gated[g][i] <= word[g][i];
    end

    always_comb begin
        register_value = '0;
        for (int g = 0; g < GROUPS; g++)
            for (int i = 0; i < 8; i++)
                register_value = register_value | gated[g][i];
    end

    // The OR of the copies is registered, so it is ready with the page buffer word.
    logic [31:0] register_word;

    always_ff @(posedge clk_core)
        register_word <= register_value;

    // Read pipeline, a fixed four cycles for registers and the page, counters when their
    // value is ready.
    // While the counters are in reset a counter read ends at once with 0, because no value
    // would come.
    logic counters_held;
    logic counter_done;

    always_ff @(posedge clk_core or posedge rst_logic) begin
        if (rst_logic)
            counters_held <= 1'b1;
        else
            counters_held <= 1'b0;
    end

    assign counter_done = counter_valid | counters_held;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            read_stage   <= '0;
            read_page    <= 1'b0;
            read_counter <= 1'b0;
            rd_valid     <= 1'b0;
            rd_data      <= '0;
        end else begin
            read_stage <= {read_stage[1:0], rd_req};
            if (rd_req) begin
                read_page    <= rd_addr[15:6] == 10'h002;
                read_counter <= rd_addr[15:10] == 6'd0 && rd_addr[9:8] != 2'b00;
            end

            // The page buffer output is only valid in the third cycle after the read. Page and
            // counter reads select no register group, so the sources are ORed.
            if (read_counter ? counter_done : read_stage[2])
                rd_data <= register_word | (read_page ? page_rdata : '0)
                           | (read_counter && !counters_held ? counter_data : '0);

            rd_valid <= read_counter ? counter_done : read_stage[2];
        end
    end

endmodule
