    realtime ref_release_time;

    always @(negedge rst_ref)
        ref_release_time = $realtime;

    task automatic test_phy_reset();
        realtime rise_time;
        wait (phy_rst_n === 1'b1);
        rise_time = $realtime;
        check(rise_time - ref_release_time >= (PHY_RESET_CYCLES - 1) * 40ns &&
              rise_time - ref_release_time <= (PHY_RESET_CYCLES + 2) * 40ns,
              $sformatf("phy reset released %0.0f ns after the power-on reset", (rise_time - ref_release_time) / 1ns));
    endtask

    task automatic test_registers();
        logic [31:0] words [$];
        logic [31:0] macs [$];
        logic [31:0] none [$];

        // identification and defaults
        read_regs(16'h0000, 6, words);
        check(words[0] == 32'h52514601, "ID");
        check(words[1] == 32'h0, "STATUS after reset");
        check(words[2] == 32'h0, "ALERT after reset");
        check(words[3] == 32'h0, "ALERT_MASK after reset");
        check(words[4] == 32'h0A000002, "CARD_IP default");
        check(words[5] == 32'hF, "PORT_ENABLE default");
        read_regs(16'h0008, 8, words);
        for (int p = 0; p < 4; p++) begin
            check(words[2 * p] == 32'(p), $sformatf("MAC_LO%0d default", p));
            check(words[2 * p + 1] == 32'h0200, $sformatf("MAC_HI%0d default", p));
            check(station_mac[48 * p +: 48] == {16'h0200, 32'(p)}, $sformatf("station MAC %0d output", p));
        end
        check(card_ip == 32'h0A000002 && port_enable == 4'hF, "setting outputs after reset");

        // burst writes and reads
        write_regs(16'h0004, '{32'hC0A80A01, 32'h0000_0005});
        for (int p = 0; p < 4; p++) begin
            macs.push_back(32'h3344_5500 + 32'(p));
            macs.push_back(32'h0000_0211 + 32'(p << 8));
        end
        write_regs(16'h0008, macs);
        read_regs(16'h0004, 12, words);
        check(words[0] == 32'hC0A80A01 && card_ip == 32'hC0A80A01, "CARD_IP write");
        check(words[1] == 32'h5 && port_enable == 4'h5, "PORT_ENABLE write");
        check(words[2] == 32'h0 && words[3] == 32'h0, "RESET and reserved 0x0007");
        for (int p = 0; p < 4; p++) begin
            check(words[4 + 2 * p] == macs[2 * p] && words[5 + 2 * p] == (macs[2 * p + 1] & 32'hFFFF),
                  $sformatf("MAC%0d write", p));
            check(station_mac[48 * p +: 48] == {macs[2 * p + 1][15:0], macs[2 * p]}, $sformatf("station MAC %0d", p));
        end

        // read-only and reserved addresses
        write_reg(16'h0000, 32'hFFFFFFFF);
        write_reg(16'h0001, 32'hFFFFFFFF);
        write_reg(16'h0007, 32'hFFFFFFFF);
        write_reg(16'h0300, 32'hFFFFFFFF);
        write_reg(16'h0105, 32'hFFFFFFFF);
        expect_reg(16'h0000, 32'h52514601, "ID after a write");
        expect_reg(16'h0001, 32'h0, "STATUS after a write");
        expect_reg(16'h0007, 32'h0, "reserved after a write");
        expect_reg(16'h0300, 32'h0, "reserved counter range");
        expect_reg(16'h1004, 32'h0, "address above the map");
        expect_reg(16'hFFFF, 32'h0, "last address");

        // unknown commands are ignored to the end of the transaction
        spi_transfer(8'h03, 16'h0004, '{32'h11111111}, 0, none);
        spi_transfer(8'h00, 16'h0004, '{32'h22222222}, 0, none);
        spi_transfer(8'hFF, 16'h0004, '{32'h33333333}, 0, none);
        expect_reg(16'h0004, 32'hC0A80A01, "CARD_IP after unknown commands");

        // a word cut short is not written, the words before it are
        spi_transfer(8'h02, 16'h0004, '{32'h0A0B0C0D, 32'h0000_000A}, 0, none, 8 + 16 + 32 + 31);
        read_regs(16'h0004, 2, words);
        check(words[0] == 32'h0A0B0C0D, "word before the cut");
        check(words[1] == 32'h5, "word cut short not written");
        spi_transfer(8'h02, 16'h0004, '{32'h01020304}, 0, none, 8 + 12);
        expect_reg(16'h0004, 32'h0A0B0C0D, "write cut in the address");

        // a read cut short leaves the port ready
        spi_transfer(8'h0B, 16'h0000, none, 2, words, 8 + 16 + 8 + 40);
        expect_reg(16'h0000, 32'h52514601, "ID after a read cut short");
        write_reg(16'h0005, 32'hF);
    endtask

    task automatic test_status_alerts();
        logic [31:0] words [$];
        logic [31:0] value;

        write_reg(16'h0002, 32'h1FFF);
        expect_reg(16'h0002, 32'h0, "ALERT cleared");

        link_up         = 2'b10;
        link_lost       = 2'b01;
        link_epoch      = 16'h2211;
        link_ack        = 32'hBEEF_1234;
        port_status     = {6'h21, 6'h3F, 6'h00, 6'h2D};
        lane_owned      = 8'b1010_0101;
        lane_owner_link = 8'b1100_0000;
        lane_task_ended = 8'b0000_0100;
        lane_port       = 16'b11_10_01_00_11_10_01_00;
        for (int l = 0; l < 8; l++)
            lane_owner_tag[16 * l +: 16] = 16'h0100 + 16'(l);
        #100ns;

        read_regs(16'h0001, 1, words);
        check(words[0] == {22'd0, 1'b0, 1'b0, 4'b1101, 2'b01, 2'b10}, $sformatf("STATUS 0x%08x", words[0]));
        read_regs(16'h0010, 4, words);
        check(words[0] == 32'h2D && words[1] == 32'h00 && words[2] == 32'h3F && words[3] == 32'h21, "PORT_STATUS");
        read_regs(16'h0018, 2, words);
        check(words[0] == {16'h1234, 8'h11, 6'd0, 2'b10}, $sformatf("LINK_STATUS0 0x%08x", words[0]));
        check(words[1] == {16'hBEEF, 8'h22, 6'd0, 2'b01}, $sformatf("LINK_STATUS1 0x%08x", words[1]));
        read_regs(16'h0020, 8, words);
        for (int l = 0; l < 8; l++)
            check(words[l] == {16'h0100 + 16'(l), 11'd0, 2'(l % 4), lane_task_ended[l], lane_owner_link[l], lane_owned[l]},
                  $sformatf("LANE_STATUS%0d 0x%08x", l, words[l]));

        // events since the clear: link 0 lost, both epochs new
        expect_reg(16'h0002, 32'h0000_000D, "ALERT after link events");
        check(bmc_alert_n == 1'b1, "alert pin high while masked");

        // port 0 is lost and port 3 disabled, which reads down without an alert
        write_reg(16'h0002, 32'h1FFF);
        port_status[6 * 0 + 5] = 1'b0;
        port_status[6 * 3 + 5] = 1'b0;
        link_lost[1] = 1'b1;
        @(posedge clk_core);
        task_error_tb = 8'h10;
        port_lost = 4'b0001;
        @(posedge clk_core);
        task_error_tb = 8'h00;
        port_lost = 4'b0000;
        #100ns;
        read_regs(16'h0001, 1, words);
        check(words[0][7:4] == 4'b0100, $sformatf("STATUS ports 0x%01x after a loss and a disable", words[0][7:4]));
        expect_reg(16'h0002, 32'h0000_1012, "ALERT after port, link and task events");

        write_reg(16'h0003, 32'h0000_0010);
        #100ns;
        check(bmc_alert_n == 1'b0, "alert pin low for an unmasked alert");
        write_reg(16'h0002, 32'h0000_0002);
        expect_reg(16'h0002, 32'h0000_1010, "ALERT clears only the bits written");
        check(bmc_alert_n == 1'b0, "alert pin still low");
        write_reg(16'h0002, 32'h0000_0010);
        #100ns;
        check(bmc_alert_n == 1'b1, "alert pin high after the clear");

        // an event in the cycle of its clear keeps the bit
        collide = 1'b1;
        write_reg(16'h0002, 32'h0000_1000);
        collide = 1'b0;
        expect_reg(16'h0002, 32'h0000_1000, "ALERT bit set in the cycle of its clear");
        write_reg(16'h0002, 32'h0000_1000);
        expect_reg(16'h0002, 32'h0, "ALERT cleared");
        write_reg(16'h0003, 32'h0);

        read_reg(16'h0003, value);
        check(value == 32'h0, "ALERT_MASK cleared");
        link_lost   = 2'b00;
        port_status = '0;
        #100ns;
        write_reg(16'h0002, 32'h1FFF);
    endtask

    // counters: k of link n is 6n + k, of port p 12 + 8p + k, of lane l 44 + 7l + k
    localparam int LANE_BASE = 44;

    function automatic int counter_address(input int index);
        if (index < 12)
            return 'h100 + 'h10 * (index / 6) + 2 * (index % 6);
        if (index < LANE_BASE)
            return 'h140 + 'h10 * ((index - 12) / 8) + 2 * ((index - 12) % 8);
        return 'h200 + 'h10 * ((index - LANE_BASE) / 7) + 2 * ((index - LANE_BASE) % 7);
    endfunction

    // Slot in the unit: links in blocks 0 and 1, lanes in 2 to 9, ports in 10 to 13. The
    // discards of link n take the eighth slot of lane n.
    function automatic logic [6:0] counter_slot(input int index);
        if (index < 12)
            return index % 6 == 5 ? 7'(8 * (2 + index / 6) + 7) : 7'(8 * (index / 6) + index % 6);
        if (index < LANE_BASE)
            return 7'(8 * (10 + (index - 12) / 8) + (index - 12) % 8);
        return 7'(8 * (2 + (index - LANE_BASE) / 7) + (index - LANE_BASE) % 7);
    endfunction

    // lane counters 0 and 6 count the task events
    function automatic bit task_event(input int index);
        return index >= LANE_BASE && ((index - LANE_BASE) % 7 == 0 || (index - LANE_BASE) % 7 == 6);
    endfunction

    // link counter 5 counts the discard pulses
    function automatic bit link_discard(input int index);
        return index < 12 && index % 6 == 5;
    endfunction

    function automatic logic [63:0] static_value(input int index);
        return {32'hC000_0000 + 32'(index), 32'h5A00_0000 + 32'(index * 7)};
    endfunction

    // a core reset clears the lane counters, the task event counts and the link discards
    always @(posedge rst_core)
        for (int i = 0; i < COUNTERS; i++)
            if (i >= LANE_BASE || link_discard(i))
                counter[i] = '0;

    // the port counters are held at 0 through their own reset
    always @(posedge clk_core or posedge port_restart)
        if (port_restart)
            for (int i = 12; i < LANE_BASE; i++)
                counter[i] = '0;

    // Every counter is set through its stored words, at a cycle in which no visit of its
    // slot is in flight. The low bits of a task event or discard count are set in the
    // unit's own counter, so this is done while no such event is pending.
    task automatic preload(input int index, input logic [63:0] value);
        logic [6:0] slot;
        slot = counter_slot(index);
        wait_for_slot(slot);
        if (task_event(index)) begin
            if ((index - LANE_BASE) % 7 == 0)
                dut.counters.opened[(index - LANE_BASE) / 7] = value[7:0];
            else
                dut.counters.aborted[(index - LANE_BASE) / 7] = value[7:0];
        end
        if (link_discard(index))
            dut.counters.discarded[index / 6] = value[15:0];
        dut.counters.memory[{slot, 1'b0}] = value[31:0];
        dut.counters.memory[{slot, 1'b1}] = value[63:32];
        counter[index] = value;
    endtask

    task automatic wait_for_slot(input logic [6:0] slot);
        forever begin
            @(negedge clk_core);
            if (!(dut.counters.s1_valid && dut.counters.s1_slot == slot) &&
                !(dut.counters.s2_valid && dut.counters.s2_slot == slot) &&
                !((dut.counters.s3_valid || dut.counters.s4_valid) && dut.counters.read_slot == slot) &&
                !((dut.counters.s5_valid || dut.counters.s6_valid) && dut.counters.write_slot == slot))
                break;
        end
    endtask

    int          race_index;
    bit          race_on;
    logic [63:0] race_step;
    logic [63:0] snap_expect;

    always @(posedge clk_core)
        if (race_on)
            counter[race_index] <= counter[race_index] + race_step;

    // the value at the edge on which a read loads the counter's tap
    always @(posedge clk_core)
        if (dut.counters.s2_valid && dut.counters.s2_read && dut.counters.s2_slot == counter_slot(race_index))
            snap_expect = counter[race_index];

    task automatic read_counter(input int index, input bit burst, output logic [63:0] value);
        logic [31:0] words [$];
        logic [31:0] low;
        logic [31:0] high;
        if (burst) begin
            read_regs(16'(counter_address(index)), 2, words);
            value = {words[1], words[0]};
        end else begin
            read_reg(16'(counter_address(index)), low);
            read_reg(16'(counter_address(index) + 1), high);
            value = {high, low};
        end
    endtask

    task automatic check_all_counters(input string what);
        logic [63:0] value;
        for (int i = 0; i < COUNTERS; i++) begin
            read_counter(i, 1'b1, value);
            check(value == counter[i], $sformatf("%s: counter %0d at 0x%03x reads 0x%016x, expected 0x%016x",
                                                 what, i, counter_address(i), value, counter[i]));
        end
    endtask

    task automatic test_counters();
        logic [31:0] words [$];
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] value;
        int          unused [13] = '{'h10C, 'h10D, 'h11E, 'h120, 'h13F, 'h180, 'h181, 'h1BE, 'h20E, 'h20F, 'h27E, 'h280, 'h2FF};
        int          race_counters [2] = '{12 + 8 * 2 + 1, LANE_BASE + 7 * 3 + 1};
        logic [63:0] steps [2][4] = '{'{64'd1, 64'd3, 64'h80, 64'h100}, '{64'd1, 64'd3, 64'h80, 64'h100}};

        for (int i = 0; i < COUNTERS; i++)
            preload(i, static_value(i));

        // every counter at its address, low and high word in one burst
        check_all_counters("preloaded");

        // unused slots of the table
        foreach (unused[i])
            expect_reg(16'(unused[i]), 32'h0, "unused counter address");

        // the high word belongs to the low word read last
        read_reg(16'h0102, low);
        read_reg(16'h0204, low);
        read_reg(16'h0103, high);
        check(high == counter[LANE_BASE + 2][63:32], "high word after two low words");

        // a low word fetched ahead but never sent leaves the shadow alone
        read_counter(0, 1'b0, value);
        check(value == counter[0], "low and high word in two transactions");
        read_regs(16'h0100, 2, words);
        read_reg(16'h0101, high);
        check(high == counter[0][63:32], "high word after a burst that ended on it");
        read_regs(16'h0103, 3, words);
        check(words[0] == counter[0][63:32], "burst starting on a high word returns the shadow");
        check({words[2], words[1]} == counter[2], "burst continuing to the next counter");

        // A read racing an increment, across the carry into the high word, for a port
        // counter and a lane counter.
        foreach (race_counters[c])
            foreach (steps[c][s]) begin
                race_index = race_counters[c];
                race_step  = steps[c][s];
                preload(race_index, 64'h0000_0005_FFFF_FF00 - 64'(race_step * 30));
                race_on = 1'b1;
                for (int n = 0; n < 6; n++) begin
                    read_counter(race_index, 1'b1, value);
                    check(value == snap_expect,
                          $sformatf("racing counter %0d, burst, step 0x%0x: read 0x%016x, snapshot 0x%016x",
                                    race_index, race_step, value, snap_expect));
                    read_counter(race_index, 1'b0, value);
                    check(value == snap_expect,
                          $sformatf("racing counter %0d, two reads, step 0x%0x: read 0x%016x, snapshot 0x%016x",
                                    race_index, race_step, value, snap_expect));
                end
                race_on = 1'b0;
                @(posedge clk_core);
                preload(race_index, static_value(race_index));
            end
    endtask

    // every link and lane counter wraps many times at its own rate, the task events and
    // discards at random
    bit churn_on;
    int discard_left [2] = '{0, 0};

    function automatic int churn_rate(input int index);
        case (index % 4)
            0:       return 255;
            1:       return 31;
            2:       return 3;
            default: return 1;
        endcase
    endfunction

    always @(posedge clk_core) begin
        task_open     <= '0;
        lane_release  <= '0;
        frame_discard <= '0;
        if (churn_on) begin
            for (int i = 0; i < COUNTERS; i++)
                if (!task_event(i) && !link_discard(i) && !(race_on && i == race_index))
                    counter[i] <= counter[i] + 64'($urandom_range(0, churn_rate(i)));
            for (int n = 0; n < 2; n++) begin
                logic pulse;
                pulse = 1'($urandom_range(0, 1));
                frame_discard[n]  <= pulse;
                counter[6 * n + 5] <= counter[6 * n + 5] + 64'(pulse);
            end
            for (int l = 0; l < 8; l++) begin
                logic       open;
                logic       release_lane;
                logic [2:0] status;
                open         = 1'($urandom_range(0, 1));
                release_lane = 1'($urandom_range(0, 1));
                status       = 3'($urandom_range(0, 7));
                task_open[l]           <= open;
                lane_release[l]        <= release_lane;
                lane_status[3*l +: 3]  <= status;
                counter[LANE_BASE + 7 * l]     <= counter[LANE_BASE + 7 * l] + 64'(open);
                counter[LANE_BASE + 7 * l + 6] <= counter[LANE_BASE + 7 * l + 6] + 64'(release_lane && status == 3'd4);
            end
        end

        // a requested number of discards, the last one lost on the way when planted
        for (int n = 0; n < 2; n++)
            if (discard_left[n] > 0 && $urandom_range(0, 2) == 0) begin
                frame_discard[n]   <= !($test$plusargs("miss_discard") && discard_left[n] == 1);
                counter[6 * n + 5] <= counter[6 * n + 5] + 64'd1;
                discard_left[n]    <= discard_left[n] - 1;
            end
    end

    // Each new counter read after a known number of events. Link payload bytes advance
    // by 512 every 105 cycles, which is a full link, and go through a wrap of the low bits.
    task automatic test_new_counters();
        int          indices [$];
        int          events;
        logic [63:0] start_value;
        logic [63:0] end_value;

        for (int n = 0; n < 2; n++) begin
            indices.push_back(6 * n + 1);
            indices.push_back(6 * n + 5);
        end
        for (int p = 0; p < 4; p++)
            for (int k = 5; k < 8; k++)
                indices.push_back(12 + 8 * p + k);

        foreach (indices[i]) begin
            int index;
            index = indices[i];
            read_counter(index, 1'b1, start_value);
            if (index % 6 == 1 && index < 12) begin
                events = 130 * 512;
                for (int f = 0; f < 130; f++) begin
                    repeat (105) @(posedge clk_core);
                    counter[index] = counter[index] + 64'd512;
                end
            end else if (link_discard(index)) begin
                events = 300 + 7 * index;
                discard_left[index / 6] = events;
                wait (discard_left[index / 6] == 0);
            end else begin
                events = 3 + index % 11;
                for (int e = 0; e < events; e++) begin
                    repeat ($urandom_range(1, 20)) @(posedge clk_core);
                    counter[index] = counter[index] + 64'd1;
                end
            end
            repeat (4) @(posedge clk_core);
            read_counter(index, i % 2 == 0, end_value);
            check(end_value - start_value == 64'(events) && end_value == counter[index],
                  $sformatf("new counter at 0x%03x: 0x%016x before and 0x%016x after %0d events, model 0x%016x",
                            counter_address(index), start_value, end_value, events, counter[index]));
        end
    endtask

    task automatic test_counter_wraps();
        logic [63:0] value;
        logic [63:0] start;
        logic [63:0] last;
        logic [63:0] opened_start;
        bit          corrupt;

        // lane 5 row data bytes, read by the bmc while it wraps and carries into the high word
        corrupt    = $test$plusargs("corrupt_upper");
        race_index = LANE_BASE + 7 * 5 + 3;
        race_step  = 64'd97;
        start      = 64'h0000_0001_FFF8_0000;
        preload(race_index, start);
        last = start;
        opened_start = counter[LANE_BASE];
        churn_on = 1'b1;
        race_on  = 1'b1;

        for (int n = 0; n < 24; n++) begin
            read_counter(race_index, n % 2 == 0, value);
            check(value == snap_expect && value >= last,
                  $sformatf("wrapping counter, read %0d: 0x%016x, snapshot 0x%016x, previous read 0x%016x",
                            n, value, snap_expect, last));
            last = value;

            // a lost wrap, planted in the stored words
            if (corrupt && n == 8) begin
                wait_for_slot(counter_slot(race_index));
                dut.counters.memory[{counter_slot(race_index), 1'b0}] ^= 32'h0001_0000;
            end
        end

        churn_on = 1'b0;
        race_on  = 1'b0;
        repeat (4) @(posedge clk_core);
        check(counter[race_index] - start > 64'h0005_0000 && counter[race_index][63:32] != start[63:32],
              $sformatf("watched counter wrapped only %0d times", (counter[race_index] - start) >> 16));
        check(counter[LANE_BASE] - opened_start > 64'd1024, "lane 0 opened too few tasks to wrap its event counter");
        check_all_counters("after the wraps");
    endtask

    // Every counter carries across bit 31 and across bit 47. Each one starts 64 below the
    // boundary and then advances at its own rate until it has passed it.
    int store_bits = 64;
    bit narrow_on  = 1'b0;

    initial
        void'($value$plusargs("store_bits=%d", store_bits));

    // A narrower store, planted: the high words are cut to 0 or 16 bits, which gives
    // the 32- and 48-bit widths that the port counters had before.
    always @(negedge clk_core)
        if (narrow_on && store_bits < 64)
            for (int w = 0; w < 128; w++)
                dut.counters.memory[{7'(w), 1'b1}] &= 32'hFFFF_FFFF >> (64 - store_bits);

    task automatic test_counter_carries();
        int bits [2] = '{32, 48};

        foreach (bits[b]) begin
            logic [63:0] boundary;
            bit          passed;
            int          waited;

            boundary = 64'd1 << bits[b];
            for (int i = 0; i < COUNTERS; i++)
                preload(i, boundary - 64'd64);
            narrow_on = 1'b1;
            churn_on  = 1'b1;
            passed    = 1'b0;
            waited    = 0;
            while (!passed && waited < 40_000) begin
                repeat (100) @(posedge clk_core);
                waited += 100;
                passed = 1'b1;
                for (int i = 0; i < COUNTERS; i++)
                    passed &= counter[i] >= boundary;
            end
            churn_on = 1'b0;
            repeat (4) @(posedge clk_core);
            check(passed, $sformatf("carry across bit %0d: a counter did not reach it", bits[b] - 1));
            check_all_counters($sformatf("carry across bit %0d", bits[b] - 1));
            narrow_on = 1'b0;
        end
    endtask

    // A TX reset restarts the port counters and their stored words, and leaves the
    // others alone. A read during the reset returns 0.
    task automatic test_port_restart();
        logic [63:0] value;

        for (int i = 0; i < COUNTERS; i++)
            preload(i, static_value(i));
        @(posedge clk_core);
        port_restart <= 1'b1;
        read_counter(12 + 8 * 3 + 1, 1'b1, value);
        check(value == '0, $sformatf("port counter during its reset reads 0x%016x", value));
        @(posedge clk_core);
        port_restart <= 1'b0;

        // counting again at once, and later at every rate
        for (int i = 12; i < LANE_BASE; i++)
            counter[i] = 64'(3 * i);
        repeat (100) @(posedge clk_core);
        churn_on = 1'b1;
        repeat (2000) @(posedge clk_core);
        churn_on = 1'b0;
        repeat (4) @(posedge clk_core);
        check_all_counters("after a TX reset");
    endtask

    // A core reset clears the lane counters, task counts and link discards, the other
    // link counters go on.
    task automatic test_counter_reset();
        @(posedge clk_core);
        rst_core = 1'b1;
        for (int n = 0; n < 12; n++)
            if (!link_discard(n))
                counter[n] = counter[n] + 64'(1000 * n);
        #1us;
        release_core();
        #2us;
        for (int i = LANE_BASE; i < COUNTERS; i++)
            if (!task_event(i))
                counter[i] = 64'(i * 11);
        #2us;
        check_all_counters("after a core reset");
    endtask

    task automatic test_reset_release();
        logic [31:0] none [$];

        // a transaction across the release of the core reset is ignored
        fork
            write_reg(16'h0004, 32'h12345678);
            begin
                #1us;
                rst_core = 1'b1;
                #200ns;
                check(bmc_miso == 1'b0 && bmc_alert_n == 1'b1 && flash_csn == 1'b1 && mdc == 1'b0 && !mdio_oe,
                      "outputs during a core reset");
                #1us;
                release_core();
            end
        join
        check(phy_rst_n == 1'b1, "phy reset unaffected by a core reset");
        expect_reg(16'h0004, 32'h0A000002, "transaction across the reset release ignored");

        // a transaction that starts in the first cycle after the release is taken
        #1us;
        rst_core = 1'b1;
        #1us;
        @(posedge clk_core);
        rst_core <= 1'b0;
        #(10ns - PIN_IN - 1ns);
        no_offset = 1'b1;
        write_reg(16'h0004, 32'hC0A80001);
        no_offset = 1'b0;
        expect_reg(16'h0004, 32'hC0A80001, "transaction in the first cycle after the release");
        write_reg(16'h0004, 32'h0A000002);
        write_reg(16'h0002, 32'h1FFF);
        spi_transfer(8'h0B, 16'h0000, none, 1, none);
    endtask

    task automatic test_mdio();
        logic [31:0] value;
        realtime first_rise;
        realtime second_rise;
        int writes;

        write_reg(16'h0002, 32'h1FFF);
        writes = phy.writes;
        write_reg(16'h0030, {1'b1, 4'd0, 1'b0, 5'd2, 5'd4, 16'h1234});
        @(posedge mdc);
        first_rise = $realtime;
        @(posedge mdc);
        second_rise = $realtime;
        check(second_rise - first_rise > 399.9ns && second_rise - first_rise < 400.1ns,
              $sformatf("MDC period %0.1f ns", (second_rise - first_rise) / 1ns));

        // a command while busy is ignored
        write_reg(16'h0030, {1'b1, 4'd0, 1'b0, 5'd3, 5'd5, 16'h5555});
        read_reg(16'h0030, value);
        check(value == {1'b1, 4'd0, 1'b0, 5'd2, 5'd4, 16'h1234}, $sformatf("MDIO_CMD while busy 0x%08x", value));
        do read_reg(16'h0030, value); while (value[31]);
        check(value == {1'b0, 4'd0, 1'b0, 5'd2, 5'd4, 16'h1234}, $sformatf("MDIO_CMD after the write 0x%08x", value));
        #2us;
        check(phy.regs[2][4] == 16'h1234, $sformatf("PHY register written, 0x%04x", phy.regs[2][4]));
        check(phy.regs[3][5] == 16'h0305, "command written while busy was ignored");
        check(phy.writes == writes + 1, "one write frame");
        expect_reg(16'h0002, 32'h0000_0800, "ALERT shows MDIO done");

        // reads
        phy.regs[1][2] = 16'hBEEF;
        write_reg(16'h0030, {1'b1, 4'd0, 1'b1, 5'd1, 5'd2, 16'h0});
        read_reg(16'h0031, value);
        check(value[16] == 1'b0, "MDIO_DATA invalid during a read");
        read_reg(16'h0001, value);
        check(value[9] == 1'b1, "STATUS shows MDIO busy");
        do read_reg(16'h0030, value); while (value[31]);
        expect_reg(16'h0031, {15'd0, 1'b1, 16'hBEEF}, "MDIO read of PHY 1 register 2");
        write_reg(16'h0030, {1'b1, 4'd0, 1'b1, 5'd3, 5'd31, 16'h0});
        do read_reg(16'h0030, value); while (value[31]);
        expect_reg(16'h0031, {15'd0, 1'b1, 16'h031F}, "MDIO read of PHY 3 register 31");
        check(phy.errors == 0, "PHY model saw well-formed frames");
        write_reg(16'h0002, 32'h1FFF);
    endtask

    // The management reset must clear MDIO_CMD and MDIO_DATA. Flops start at 0 in a
    // two-state simulator, so only a reset after a read of non-zero data shows a missing one.
    task automatic test_mdio_reset();
        logic [31:0] value;
        int reads;

        read_reg(16'h0031, value);
        check(value[16] && value[15:0] != 16'h0, $sformatf("MDIO_DATA before the reset 0x%08x, non-zero data expected", value));

        @(posedge clk_core);
        rst_core = 1'b1;
        #1us;
        release_core();
        #1us;
        expect_reg(16'h0030, 32'h0, "MDIO_CMD after a management reset");
        expect_reg(16'h0031, 32'h0, "MDIO_DATA after a management reset");

        // reads work again
        reads = phy.reads;
        phy.regs[2][9] = 16'hA5C3;
        write_reg(16'h0030, {1'b1, 4'd0, 1'b1, 5'd2, 5'd9, 16'h0});
        do read_reg(16'h0030, value); while (value[31]);
        expect_reg(16'h0031, {15'd0, 1'b1, 16'hA5C3}, "MDIO read of PHY 2 register 9 after a management reset");
        check(phy.reads == reads + 1, "one read frame after the management reset");
        write_reg(16'h0002, 32'h1FFF);
    endtask

    // flash
    task automatic wait_flash(output logic [31:0] status);
        do begin
            #20us;
            read_reg(16'h0043, status);
        end while (status[0]);
    endtask

    task automatic flash_command(input logic [3:0] code, input logic [23:0] address, output logic [31:0] status);
        write_reg(16'h0041, 32'(address));
        write_reg(16'h0040, 32'(code));
        wait_flash(status);
    endtask

    task automatic expect_refused(input logic [3:0] code, input logic [23:0] address, input string what);
        logic [31:0] status;
        logic [31:0] alert;
        int falls;
        int programs;
        int erases;
        write_reg(16'h0002, 32'h1FFF);
        falls    = flash_cs_falls;
        programs = flash_chip.programs;
        erases   = flash_chip.erases;
        write_reg(16'h0041, 32'(address));
        write_reg(16'h0040, 32'(code));
        #5us;
        read_reg(16'h0043, status);
        read_reg(16'h0002, alert);
        check(status[1:0] == 2'b10, $sformatf("%s: FLASH_STATUS 0x%02x", what, status));
        check(alert[9] && !alert[8], $sformatf("%s: ALERT 0x%04x", what, alert));
        check(flash_cs_falls == falls && flash_chip.programs == programs && flash_chip.erases == erases,
              $sformatf("%s: flash untouched", what));
    endtask

    task automatic write_page(input logic [7:0] bytes [256]);
        logic [31:0] words [$];
        for (int w = 0; w < 64; w++)
            words.push_back({bytes[4 * w + 3], bytes[4 * w + 2], bytes[4 * w + 1], bytes[4 * w]});
        write_regs(16'h0080, words);
    endtask

    function automatic bit flash_holds(input int start, input logic [7:0] bytes [256]);
        for (int i = 0; i < 256; i++)
            if (flash_chip.mem[start + i] != bytes[i])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic test_flash();
        logic [7:0]  page_a [256];
        logic [7:0]  page_b [256];
        logic [7:0]  jump_bytes [$];
        logic [7:0]  page_bytes [$];
        logic [31:0] words [$];
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] jump_expected;
        int          programs;

        // golden image, jump command and an old update in the flash
        for (int i = 0; i < 'h1000; i++)
            flash_chip.mem['h800000 + i] = 8'(i * 13 + 5);
        for (int i = 0; i < 256; i++) begin
            flash_chip.mem['hFFFF00 + i] = i < 16 ? 8'(8'hA0 + i) : 8'hFF;
            jump_bytes.push_back(flash_chip.mem['hFFFF00 + i]);
        end
        for (int i = 0; i < 'h30000; i++)
            flash_chip.mem[i] = 8'h00;
        jump_expected = crc32(jump_bytes);
        write_reg(16'h0045, jump_expected);
        write_reg(16'h0002, 32'h1FFF);

        for (int i = 0; i < 256; i++) begin
            page_a[i] = 8'($urandom);
            page_b[i] = 8'(i ^ 8'h3C);
        end

        // page buffer through the register port
        write_page(page_a);
        read_regs(16'h0080, 64, words);
        for (int w = 0; w < 64; w++)
            check(words[w] == {page_a[4 * w + 3], page_a[4 * w + 2], page_a[4 * w + 1], page_a[4 * w]},
                  $sformatf("FLASH_PAGE word %0d", w));

        // an update: erase, program, region crc and its jump check
        flash_command(4'd1, 24'h010000, status);
        check(status == 32'h0, $sformatf("erase status 0x%02x", status));
        check(flash_chip.erases == 1, "one erase");
        check(flash_chip.mem['h010000] == 8'hFF && flash_chip.mem['h01FFFF] == 8'hFF &&
              flash_chip.mem['h00FFFF] == 8'h00 && flash_chip.mem['h020000] == 8'h00, "sector erased");
        expect_reg(16'h0002, 32'h0000_0100, "ALERT shows flash done");
        expect_reg(16'h0040, 32'd1, "FLASH_CMD reads the last command");

        if ($test$plusargs("corrupt_program"))
            flash_chip.corrupt_next_program = 1'b1;
        write_reg(16'h0041, 32'h010100);
        write_reg(16'h0040, 32'd2);

        // while a command runs: a second command is refused, settings and page writes are ignored
        #10us;
        write_reg(16'h0040, 32'd1);
        write_reg(16'h0041, 32'h020000);
        write_reg(16'h0042, 32'h123);
        write_reg(16'h0045, 32'h0);
        write_reg(16'h0080, 32'hDEADBEEF);
        read_reg(16'h0001, value);
        check(value[8] == 1'b1, "STATUS shows flash busy");
        wait_flash(status);
        check(status == 32'h2, $sformatf("program status with a refused command 0x%02x", status));
        check(flash_chip.programs == 1 && flash_chip.erases == 1, "running program finished, second command refused");
        expect_reg(16'h0041, 32'h010100, "FLASH_ADDR kept while busy");
        expect_reg(16'h0042, 32'h0, "FLASH_LENGTH kept while busy");
        expect_reg(16'h0045, jump_expected, "FLASH_JUMP_CRC kept while busy");
        expect_reg(16'h0080, {page_a[3], page_a[2], page_a[1], page_a[0]}, "FLASH_PAGE kept while busy");
        expect_reg(16'h0002, 32'h0000_0300, "ALERT shows done and refused");

        write_reg(16'h0042, 32'd256);
        flash_command(4'd4, 24'h010100, status);
        for (int i = 0; i < 256; i++)
            page_bytes.push_back(page_a[i]);
        read_reg(16'h0044, value);
        check(value == crc32(page_bytes), $sformatf("read-back CRC 0x%08x, page CRC 0x%08x", value, crc32(page_bytes)));
        check(flash_holds('h010100, page_a), "page programmed");
        check(status == 32'hC, $sformatf("region CRC status 0x%02x, jump check passed", status));

        // a region across a sector boundary, checked against the flash contents
        write_reg(16'h0042, 32'h300);
        flash_command(4'd4, 24'h00FF80, status);
        expect_reg(16'h0044, flash_crc('h00FF80, 'h300), "CRC across a sector boundary");
        write_reg(16'h0042, 32'd0);
        flash_command(4'd4, 24'h000123, status);
        expect_reg(16'h0044, 32'h0, "CRC of an empty region");

        // reading the golden image is allowed
        flash_command(4'd3, 24'h800000, status);
        check(status == 32'h0, $sformatf("read page status 0x%02x", status));
        read_regs(16'h0080, 64, words);
        for (int w = 0; w < 64; w++)
            check(words[w] == {flash_chip.mem['h800000 + 4 * w + 3], flash_chip.mem['h800000 + 4 * w + 2],
                               flash_chip.mem['h800000 + 4 * w + 1], flash_chip.mem['h800000 + 4 * w]},
                  $sformatf("page read from the golden image, word %0d", w));

        // refusals
        expect_refused(4'd1, 24'h800000, "erase of the golden image");
        expect_refused(4'd1, 24'hFF0000, "erase of the jump sector");
        expect_refused(4'd1, 24'hC30000, "erase inside the golden region");
        expect_refused(4'd2, 24'h800100, "program of the golden image");
        expect_refused(4'd2, 24'hFFFF00, "program of the jump command");
        expect_refused(4'd1, 24'h010100, "erase not sector aligned");
        expect_refused(4'd2, 24'h010180, "program not page aligned");
        expect_refused(4'd3, 24'h010010, "read not page aligned");
        expect_refused(4'd0, 24'h010000, "command 0");
        expect_refused(4'd6, 24'h010000, "command 6");
        expect_refused(4'd15, 24'h010000, "command 15");
        expect_reg(16'h0040, 32'd3, "FLASH_CMD keeps the last accepted command");
        check(flash_holds('h010100, page_a), "update region unchanged by refusals");
        for (int i = 0; i < 256; i++)
            check(flash_chip.mem['hFFFF00 + i] == jump_bytes[i], "jump command unchanged");

        // a two-page update ending in a region crc and jump check
        write_reg(16'h0002, 32'h1FFF);
        flash_command(4'd1, 24'h000000, status);
        write_page(page_a);
        flash_command(4'd2, 24'h000000, status);
        write_page(page_b);
        flash_command(4'd2, 24'h000100, status);
        write_reg(16'h0042, 32'd512);
        flash_command(4'd4, 24'h000000, status);
        page_bytes = {};
        for (int i = 0; i < 256; i++)
            page_bytes.push_back(page_a[i]);
        for (int i = 0; i < 256; i++)
            page_bytes.push_back(page_b[i]);
        expect_reg(16'h0044, crc32(page_bytes), "read-back CRC of the update");
        check(status == 32'hC, $sformatf("jump check after the update, status 0x%02x", status));
        expect_reg(16'h0002, 32'h0000_0100, "ALERT after a good update");

        // failed jump checks
        write_reg(16'h0045, jump_expected ^ 32'h1);
        flash_command(4'd5, 24'h0, status);
        check(status == 32'h4, $sformatf("jump check against a wrong CRC, status 0x%02x", status));
        expect_reg(16'h0002, 32'h0000_0500, "ALERT shows the failed jump check");
        write_reg(16'h0045, jump_expected);
        flash_chip.mem['hFFFF05] = 8'h00;
        write_reg(16'h0042, 32'd16);
        flash_command(4'd4, 24'h000000, status);
        check(status == 32'h4, $sformatf("jump check of a damaged jump command, status 0x%02x", status));
        flash_chip.mem['hFFFF05] = jump_bytes[5];
        flash_command(4'd5, 24'h0, status);
        check(status == 32'hC, $sformatf("jump check after the repair, status 0x%02x", status));

        // a flash that never finishes its write
        write_reg(16'h0002, 32'h1FFF);
        programs = flash_chip.programs;
        flash_chip.stuck = 1'b1;
        flash_command(4'd1, 24'h020000, status);
        check(status == 32'h10, $sformatf("erase of a stuck flash, status 0x%02x", status));
        expect_reg(16'h0002, 32'h0000_0100, "ALERT after the timeout");
        flash_chip.stuck = 1'b0;
        #200us;
        flash_command(4'd3, 24'h000000, status);
        check(status == 32'h0, $sformatf("status after the next command 0x%02x", status));
        check(flash_chip.programs == programs && flash_chip.bad_framing == 0, "flash transactions well framed");
    endtask
