`timescale 1ns/1ps

module tb_mgmt;

    localparam int PHY_RESET_CYCLES = 1000;
    localparam int TIMEOUT_CYCLES   = 100_000;
    localparam int COUNTERS         = 100;

    // bmc timing, the latest the interface allows
    localparam realtime SCK_PERIOD = 160ns;
    localparam realtime BMC_SETUP  = 10ns;
    localparam realtime BMC_HOLD   = 5ns;
    localparam realtime LEAD       = 40ns;
    localparam realtime PIN_IN     = 4ns;
    localparam realtime PIN_OUT    = 9ns;

    // board delays of the flash
    localparam realtime MCLK_DELAY = 6ns;
    localparam realtime MISO_DELAY = 3ns;

    int errors;
    int checks;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    // clocks and resets
    logic clk_core = 1'b0;
    logic clk_ref  = 1'b0;
    logic rst_core = 1'b1;
    logic rst_ref  = 1'b1;

    always #5ns clk_core = ~clk_core;
    always #20ns clk_ref = ~clk_ref;

    // dut
    logic bmc_sck = 1'b0;
    logic bmc_csn = 1'b1;
    logic bmc_mosi = 1'b0;
    logic sck_at_card;
    logic csn_at_card;
    logic mosi_at_card;
    logic bmc_miso;
    logic miso_at_bmc;
    logic bmc_alert_n;
    logic mdc;
    logic mdio_o;
    logic mdio_oe;
    logic mdio_bus;
    logic phy_rst_n;
    logic flash_csn;
    logic flash_mosi;
    logic flash_miso;
    logic flash_miso_at_card;
    logic flash_sck;

    logic [31:0]   card_ip;
    logic [3:0]    port_enable;
    logic [191:0]  station_mac;
    logic [1:0]    link_up = '0;
    logic [1:0]    link_lost = '0;
    logic [15:0]   link_epoch = '0;
    logic [31:0]   link_ack = '0;
    logic [3:0]    port_lost = '0;
    logic [23:0]   port_status = '0;
    logic [7:0]    lane_owned = '0;
    logic [7:0]    lane_owner_link = '0;
    logic [7:0]    lane_task_ended = '0;
    logic [15:0]   lane_port = '0;
    logic [127:0]  lane_owner_tag = '0;
    logic [7:0]    task_error_tb = '0;
    logic [7:0]    task_error;
    bit            collide = 1'b0;

    logic [7:0]    task_open = '0;
    logic [7:0]    lane_release = '0;
    logic [23:0]   lane_status = '0;
    logic [1:0]    frame_discard = '0;
    logic          port_restart = 1'b0;

    logic [63:0]   counter [COUNTERS];
    logic [767:0]  link_counters;
    logic [2047:0] port_counters;
    logic [3583:0] lane_counters;
    logic [1:0]    link_settled;

    // the link counters cross through synchronizers that read 0 until two cycles after a core reset
    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            link_settled <= '0;
        else
            link_settled <= {link_settled[0], 1'b1};

    always_comb begin
        for (int i = 0; i < 12; i++)
            link_counters[64*i +: 64] = link_settled[1] ? counter[i] : '0;
        for (int i = 0; i < 32; i++)
            port_counters[64*i +: 64] = counter[12 + i];
        for (int i = 0; i < 56; i++)
            lane_counters[64*i +: 64] = counter[44 + i];
    end

    // counter taps as the card places them beside the blocks, from the slots above
    logic [1:0]   link_select;
    logic [7:0]   lane_select;
    logic [3:0]   port_select;
    logic [7:0]   kind_select;
    logic [31:0]  link_taps;
    logic [127:0] lane_taps;
    logic [63:0]  port_taps;
    logic [127:0] link_kinds [2];
    logic [127:0] lane_kinds [8];
    logic [127:0] port_kinds [4];

    always_comb begin
        for (int n = 0; n < 2; n++) begin
            link_kinds[n] = '0;
            for (int k = 0; k < 5; k++)
                link_kinds[n][16*k +: 16] = link_counters[64*(6*n + k) +: 16];
        end
        for (int l = 0; l < 8; l++) begin
            lane_kinds[l] = '0;
            for (int k = 1; k < 6; k++)
                lane_kinds[l][16*k +: 16] = lane_counters[64*(7*l + k) +: 16];
        end
        for (int p = 0; p < 4; p++)
            for (int k = 0; k < 8; k++)
                port_kinds[p][16*k +: 16] = port_counters[64*(8*p + k) +: 16];
    end

    for (genvar n = 0; n < 2; n++) begin : g_link_tap
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (link_select[n]),
            .kind     (kind_select),
            .counters (link_kinds[n]),
            .selected (link_taps[16*n +: 16])
        );
    end

    for (genvar l = 0; l < 8; l++) begin : g_lane_tap
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (lane_select[l]),
            .kind     (kind_select),
            .counters (lane_kinds[l]),
            .selected (lane_taps[16*l +: 16])
        );
    end

    for (genvar p = 0; p < 4; p++) begin : g_port_tap
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (port_select[p]),
            .kind     (kind_select),
            .counters (port_kinds[p]),
            .selected (port_taps[16*p +: 16])
        );
    end

    assign #(PIN_IN) sck_at_card  = bmc_sck;
    assign #(PIN_IN) csn_at_card  = bmc_csn;
    assign #(PIN_IN) mosi_at_card = bmc_mosi;
    assign #(PIN_OUT) miso_at_bmc = bmc_miso;

    // an error event in the very cycle of an ALERT clear, when asked for, offered a cycle
    // ahead because the unit registers it on entry
    assign task_error = task_error_tb
                        | ((collide && dut.write_here && dut.wr_addr[7:0] == 8'h02) ? 8'h04 : 8'h00);

    always @(negedge clk_core)
        if (collide && dut.write_alert)
            check(dut.alert_event[12], "error event in the cycle of the ALERT clear");

    mgmt #(
        .PHY_RESET_CYCLES     (PHY_RESET_CYCLES),
        .FLASH_TIMEOUT_CYCLES (TIMEOUT_CYCLES)
    ) dut (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .rst_logic       (rst_core),
        .clk_ref         (clk_ref),
        .rst_ref         (rst_ref),
        .bmc_sck         (sck_at_card),
        .bmc_csn         (csn_at_card),
        .bmc_mosi        (mosi_at_card),
        .bmc_miso        (bmc_miso),
        .bmc_alert_n     (bmc_alert_n),
        .mdc             (mdc),
        .mdio_o          (mdio_o),
        .mdio_oe         (mdio_oe),
        .mdio_i          (mdio_bus),
        .phy_rst_n       (phy_rst_n),
        .flash_csn       (flash_csn),
        .flash_mosi      (flash_mosi),
        .flash_miso      (flash_miso_at_card),
        .reset_request   (),
        .card_ip         (card_ip),
        .port_enable     (port_enable),
        .station_mac     (station_mac),
        .link_up         (link_up),
        .link_lost       (link_lost),
        .link_epoch      (link_epoch),
        .link_ack        (link_ack),
        .port_lost       (port_lost),
        .port_status     (port_status),
        .lane_owned      (lane_owned),
        .lane_owner_link (lane_owner_link),
        .lane_task_ended (lane_task_ended),
        .lane_port       (lane_port),
        .lane_owner_tag  (lane_owner_tag),
        .task_error      (task_error),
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
        .port_restart    (port_restart)
    );

    // flash behind USRMCLK
    assign #(MCLK_DELAY) flash_sck = dut.flash.flash_clock.mclk;
    assign #(MISO_DELAY) flash_miso_at_card = flash_miso;

    spi_flash_model flash_chip (
        .sck  (flash_sck),
        .csn  (flash_csn),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );

    int flash_cs_falls;

    always @(negedge flash_csn)
        flash_cs_falls++;

    // mdio bus with its pull-up
    logic phy_drive;
    logic phy_value;

    assign mdio_bus = mdio_oe ? mdio_o : (phy_drive ? phy_value : 1'b1);

    mdio_phy_model phy (
        .mdc         (mdc),
        .mdio        (mdio_bus),
        .drive       (phy_drive),
        .drive_value (phy_value)
    );

    always @(posedge clk_core)
        if (mdio_oe && phy_drive)
            check(1'b0, "mdio driven by both ends");

    // bmc miso timing: no change from the setup time before a sampling edge to the hold time after it
    realtime miso_changed;
    realtime miso_extra;
    logic    miso_late;
    bit      in_transfer;

    always @(miso_at_bmc)
        miso_changed = $realtime;

    initial begin
        miso_extra = 0ns;
        if ($test$plusargs("late_miso"))
            miso_extra = 120ns;
    end

    always @(miso_at_bmc)
        if (miso_extra == 0ns)
            miso_late = miso_at_bmc;

    always @(miso_at_bmc)
        if (miso_extra != 0ns)
            fork
                begin
                    logic value;
                    value = miso_at_bmc;
                    #(miso_extra);
                    miso_late = value;
                    miso_changed = $realtime;
                end
            join_none

    // a flash address that moves in the cycle of a command, which the flash controller must stop on
    initial
        if ($test$plusargs("addr_glitch"))
            forever begin
                @(negedge clk_core iff dut.flash.command_write);
                force dut.flash_addr = dut.flash_addr ^ 24'h000100;
                @(negedge clk_core);
                release dut.flash_addr;
            end

    bit no_offset;

    // sck shapes: even, shortest high time, shortest low time
    realtime high_time = 80ns;
    realtime low_time  = 80ns;

    task automatic pick_shape();
        int shape;
        shape = $urandom_range(0, 2);
        high_time = shape == 0 ? 80ns : shape == 1 ? 30ns : 130ns;
        low_time  = SCK_PERIOD - high_time;
    endtask

    // one transaction; bits beyond cut are not clocked
    task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                                input logic [31:0] words_out [$], input int read_words,
                                output logic [31:0] words_in [$], input int cut = -1);
        logic out_bits [$];
        logic in_bits [$];
        int total;
        for (int i = 7; i >= 0; i--) out_bits.push_back(command[i]);
        for (int i = 15; i >= 0; i--) out_bits.push_back(address[i]);
        if (read_words > 0) begin
            for (int i = 0; i < 8; i++) out_bits.push_back(1'b0);
            for (int w = 0; w < read_words; w++)
                for (int i = 0; i < 32; i++) out_bits.push_back(1'b0);
        end else begin
            foreach (words_out[w])
                for (int i = 31; i >= 0; i--) out_bits.push_back(words_out[w][i]);
        end
        total = cut >= 0 ? cut : out_bits.size();

        pick_shape();
        if (!no_offset)
            #($urandom_range(0, 9999) * 1ps);
        bmc_csn     = 1'b0;
        bmc_mosi    = out_bits[0];
        in_transfer = 1'b1;
        #(LEAD);
        for (int i = 0; i < total; i++) begin
            realtime edge_time;
            bmc_sck   = 1'b1;
            edge_time = $realtime;
            if (edge_time - miso_changed < BMC_SETUP)
                check(1'b0, $sformatf("miso changed %0.1f ns before the sampling edge", (edge_time - miso_changed) / 1ns));
            in_bits.push_back(miso_late);
            #(BMC_HOLD);
            if (miso_changed > edge_time)
                check(1'b0, "miso changed within the hold time");
            #(high_time - BMC_HOLD);
            bmc_sck = 1'b0;
            if (i + 1 < total)
                bmc_mosi = out_bits[i + 1];
            #(i + 1 < total ? low_time : LEAD);
        end
        bmc_csn     = 1'b1;
        in_transfer = 1'b0;
        #(LEAD + $urandom_range(0, 40) * 1ns);

        words_in = {};
        if (read_words > 0 && cut < 0) begin
            for (int i = 24; i < 32; i++)
                check(in_bits[i] == 1'b0, "miso is 0 in the turnaround");
            for (int w = 0; w < read_words; w++) begin
                logic [31:0] word;
                for (int i = 0; i < 32; i++)
                    word[31 - i] = in_bits[32 + 32 * w + i];
                words_in.push_back(word);
            end
        end
    endtask

    task automatic write_regs(input logic [15:0] address, input logic [31:0] words [$]);
        logic [31:0] unused [$];
        spi_transfer(8'h02, address, words, 0, unused);
    endtask

    task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
        write_regs(address, '{value});
    endtask

    task automatic read_regs(input logic [15:0] address, input int count, output logic [31:0] words [$]);
        logic [31:0] none [$];
        spi_transfer(8'h0B, address, none, count, words);
    endtask

    task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
        logic [31:0] words [$];
        read_regs(address, 1, words);
        value = words[0];
    endtask

    task automatic expect_reg(input logic [15:0] address, input logic [31:0] value, input string what);
        logic [31:0] got;
        read_reg(address, got);
        check(got == value, $sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x", what, address, got, value));
    endtask

    // reference crc-32
    function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
        logic [31:0] crc;
        crc = '1;
        foreach (bytes[b])
            for (int i = 0; i < 8; i++)
                crc = (crc[0] ^ bytes[b][i]) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        return ~crc;
    endfunction

    function automatic logic [31:0] flash_crc(input int start, input int length);
        logic [7:0] bytes [$];
        for (int i = 0; i < length; i++)
            bytes.push_back(flash_chip.mem[(start + i) % (1 << 24)]);
        return crc32(bytes);
    endfunction

    task automatic release_core();
        @(posedge clk_core);
        rst_core <= 1'b0;
    endtask

    `include "tb_mgmt_tests.svh"

    initial begin
        for (int i = 0; i < COUNTERS; i++)
            counter[i] = '0;
        miso_late = 1'b0;

        // outputs while both resets are held
        #200ns;
        check(bmc_miso == 1'b0 && bmc_alert_n == 1'b1 && flash_csn == 1'b1 && mdc == 1'b0 && !mdio_oe,
              "outputs in reset");
        check(phy_rst_n == 1'b0, "phy reset held during the power-on reset");
        @(posedge clk_ref);
        rst_ref <= 1'b0;
        #300ns;
        release_core();
        #1us;

        test_phy_reset();
        test_registers();
        test_status_alerts();
        test_counters();
        test_new_counters();
        test_counter_wraps();
        test_counter_carries();
        test_port_restart();
        test_counter_reset();
        test_reset_release();
        test_mdio();
        test_mdio_reset();
        test_flash();

        if (errors == 0 && checks > 0)
            $display("PASS tb_mgmt (%0d checks)", checks);
        else
            $display("FAIL tb_mgmt (%0d errors in %0d checks)", errors, checks);
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL tb_mgmt: time-out");
        $finish;
    end

endmodule
