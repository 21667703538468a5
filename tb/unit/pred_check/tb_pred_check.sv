`timescale 1ns / 1ps

module tb_pred_check;

    localparam int LANE = 3;

    logic clk_core = 1'b0;
    logic clk_tx = 1'b0;
    logic rst_core = 1'b1;
    logic rst_tx = 1'b1;

    always #5 clk_core = ~clk_core;
    always #4 clk_tx = ~clk_tx;

    logic         cfg_we = 1'b0;
    logic [5:0]   cfg_addr = '0;
    logic [63:0]  cfg_data = '0;
    logic         task_open = 1'b0;
    logic [15:0]  task_tag = '0;
    logic         task_abort = 1'b0;
    logic [7:0]   abort_code = '0;
    logic         tf_valid = 1'b0;
    logic         tf_ready;
    logic [31:0]  tf_data = '0;
    logic [3:0]   tf_keep = '0;
    logic [23:0]  tf_field = '0;
    logic [3:0]   tf_sep = '0;
    logic [3:0]   tf_term = '0;
    logic [31:0]  tf_pred = '0;
    logic         tf_eot = 1'b0;
    logic         tf_error = 1'b0;
    logic [7:0]   tf_error_code = '0;
    logic [1:0]   tf_error_lane = '0;
    logic         lane_ended;
    logic         lane_release;
    logic [2:0]   lane_status;
    logic [7:0]   lane_code;
    logic [15:0]  cnt_rows;
    logic [15:0]  cnt_matched;
    logic [15:0]  cnt_bytes;
    logic [15:0]  cnt_datagrams;
    logic [15:0]  cnt_errors;
    logic         rd_desc_valid;
    logic [247:0] rd_desc;
    logic         rd_desc_pop = 1'b0;
    logic [31:0]  rd_data;
    logic         rd_data_pop = 1'b0;
    logic         tx_confirmed = 1'b1;

    pred_check #(.LANE(LANE)) dut (.*);

    int out_file;
    int released = 0;
    int ended = 0;
    int stalls = 0;
    bit counting = 1'b0;
    bit hold = 1'b0;
    bit egress_busy = 1'b0;
    int pop_percent = 100;
    int cycles = 0;
    bit unknown_seen = 1'b0;

    // The port side confirms a datagram 4 to 64 cycles after its descriptor pop, as a port
    // does once the frame and its guard are over, and never sooner, because a level that
    // rose with the pop could cross with it. A TX reset holds the level low, and the guard
    // of 33 cycles follows it. A lane that ends DONE or ERROR must not be released before
    // the level has been up for the two core cycles of its synchronizer.
    int      confirm_wait = 0;
    realtime confirmed_at = 0.0;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            tx_confirmed <= 1'b0;
            confirm_wait <= 33;
        end else if (egress_busy) begin
            tx_confirmed <= 1'b0;
        end else if (confirm_wait != 0) begin
            confirm_wait <= confirm_wait - 1;
        end else if (!tx_confirmed) begin
            tx_confirmed <= 1'b1;
            confirmed_at = $realtime;
        end
    end

    // status monitor, sampled mid-cycle
    always @(negedge clk_core) begin
        cycles <= cycles + 1;
        if (lane_release && (lane_status == 3'd2 || lane_status == 3'd3)
            && (!tx_confirmed || $realtime < confirmed_at + 15.0)) begin
            $display("FAIL lane released at %0.1f ns with its last datagram unconfirmed", $realtime);
            $fdisplay(out_file, "T release before confirmation");
        end
        if (lane_release) begin
            if (counting)
                $fdisplay(out_file, "S %0d", stalls);
            $fdisplay(out_file, "L %0d %0d", lane_status, lane_code);
            released <= released + 1;
        end
        if (lane_ended)
            ended <= ended + 1;
        if (!rst_core && !unknown_seen
            && (^{tf_ready, lane_ended, lane_release, lane_status, lane_code}) === 1'bx) begin
            $display("FAIL unknown control output at cycle %0d", cycles);
            $fdisplay(out_file, "T unknown control output");
            unknown_seen = 1'b1;
        end
    end

    always @(negedge clk_tx) begin
        if (!rst_tx && !unknown_seen
            && (rd_desc_valid === 1'bx || (rd_desc_valid && (^rd_desc) === 1'bx))) begin
            $display("FAIL unknown descriptor output");
            $fdisplay(out_file, "T unknown descriptor output");
            unknown_seen = 1'b1;
        end
    end

    // egress model: pops one datagram at a time at a random rate
    initial begin : egress
        logic [247:0] desc;
        int words;
        int bytes_;
        int collected;
        bit desc_first;
        logic [7:0] payload [$];
        string text;
        @(negedge rst_tx);
        forever begin
            @(posedge clk_tx);
            #1;
            rd_desc_pop = 1'b0;
            rd_data_pop = 1'b0;
            if (rd_desc_valid && !hold && $urandom_range(99) < pop_percent) begin
                egress_busy = 1'b1;
                repeat (3) @(posedge clk_tx);
                #1;
                desc = rd_desc;
                bytes_ = int'(desc[127:112]);
                words = (bytes_ + 3) / 4;
                desc_first = $urandom_range(1) == 1;
                payload.delete();
                if (desc_first) begin
                    rd_desc_pop = 1'b1;
                    @(posedge clk_tx);
                    #1;
                    rd_desc_pop = 1'b0;
                end
                collected = 0;
                while (collected < words) begin
                    if ($urandom_range(99) < pop_percent) begin
                        for (int i = 0; i < 4; i++)
                            payload.push_back(rd_data[8*i +: 8]);
                        rd_data_pop = 1'b1;
                        collected++;
                    end
                    @(posedge clk_tx);
                    #1;
                    rd_data_pop = 1'b0;
                end
                if (!desc_first) begin
                    rd_desc_pop = 1'b1;
                    @(posedge clk_tx);
                    #1;
                    rd_desc_pop = 1'b0;
                end
                text = "";
                for (int i = 0; i < 16; i++)
                    text = {text, $sformatf("%02x", desc[8*i +: 8])};
                for (int i = 0; i < bytes_; i++)
                    text = {text, $sformatf("%02x", payload[i])};
                $fdisplay(out_file, "D %0d %012x %08x %04x %04x %s", desc[135:128],
                          {desc[143:136], desc[151:144], desc[159:152], desc[167:160],
                           desc[175:168], desc[183:176]},
                          {desc[191:184], desc[199:192], desc[207:200], desc[215:208]},
                          desc[231:216], desc[247:232], text);
                confirm_wait = 4 + $urandom_range(60);
                egress_busy = 1'b0;
            end
        end
    end

    bit streaming = 1'b0;

    // driver
    initial begin : driver
        int stim;
        string line;
        byte command;
        int gap_percent = 0;
        int value;
        int expect_released;
        int code;
        logic [63:0] data64;
        int addr;
        int keep;
        int sep;
        int term;
        int eot;
        int err;
        int lane;
        logic [31:0] word;
        logic [31:0] pred;
        logic [23:0] field;
        string stim_path;
        string out_path;
        bit accepted;
        int waited;
        int pending_abort = 0;
        bit finished = 1'b0;

        if (!$value$plusargs("stim=%s", stim_path))
            stim_path = "stim.txt";
        if (!$value$plusargs("out=%s", out_path))
            out_path = "out.txt";
        stim = $fopen(stim_path, "r");
        out_file = $fopen(out_path, "w");
        if (stim == 0 || out_file == 0) begin
            $display("FAIL cannot open %s or %s", stim_path, out_path);
            $fatal(1);
        end

        repeat (4) @(posedge clk_core);
        rst_core = 1'b0;
        rst_tx = 1'b0;
        expect_released = 0;

        while (!finished && $fgets(line, stim) != 0) begin
            if (line.len() < 2)
                continue;
            command = line[0];
            @(negedge clk_core);
            case (command)
                "C": begin
                    void'($sscanf(line, "C %h %h", addr, data64));
                    cfg_we = 1'b1;
                    cfg_addr = 6'(addr);
                    cfg_data = data64;
                    @(negedge clk_core);
                    cfg_we = 1'b0;
                end
                "O": begin
                    void'($sscanf(line, "O %h", value));
                    task_open = 1'b1;
                    task_tag = 16'(value);
                    stalls = 0;
                    streaming = 1'b0;
                    @(negedge clk_core);
                    task_open = 1'b0;
                end
                "B": begin
                    void'($sscanf(line, "B %h %h %h %h %h %d %d %h %d %h", word, keep, sep, term,
                                  pred, eot, err, code, lane, field));
                    while ($urandom_range(99) < gap_percent)
                        @(negedge clk_core);
                    tf_valid = 1'b1;
                    tf_data = word;
                    tf_keep = 4'(keep);
                    tf_sep = 4'(sep);
                    tf_term = 4'(term);
                    tf_pred = pred;
                    tf_eot = eot[0];
                    tf_error = err[0];
                    tf_error_code = 8'(code);
                    tf_error_lane = 2'(lane);
                    tf_field = field;
                    // ready is sampled just before the edge that takes the beat
                    waited = 0;
                    forever begin
                        #4;
                        accepted = tf_ready;
                        if (!accepted && counting && streaming)
                            stalls++;
                        waited++;
                        // an abort while the result fifo is full must complete at once
                        if (!accepted && pending_abort != 0 && waited > 300) begin
                            @(negedge clk_core);
                            value = ended;
                            task_abort = 1'b1;
                            abort_code = 8'(pending_abort);
                            @(negedge clk_core);
                            task_abort = 1'b0;
                            pending_abort = 0;
                            repeat (2) @(negedge clk_core);
                            if (ended == value) begin
                                $display("FAIL abort not completed within two cycles");
                                $fdisplay(out_file, "T abort waited");
                            end
                            continue;
                        end
                        @(posedge clk_core);
                        if (accepted)
                            break;
                        #1;
                    end
                    streaming = !eot[0];
                    #1;
                    tf_valid = 1'b0;
                end
                "A": begin
                    void'($sscanf(line, "A %h", code));
                    task_abort = 1'b1;
                    abort_code = 8'(code);
                    @(negedge clk_core);
                    task_abort = 1'b0;
                end
                "W": begin
                    void'($sscanf(line, "W %d", value));
                    repeat (value) @(negedge clk_core);
                end
                "R": begin
                    expect_released++;
                    value = 0;
                    while (released < expect_released && value < 2000000) begin
                        @(negedge clk_core);
                        value++;
                    end
                    if (released < expect_released) begin
                        $display("FAIL no lane release after %0d cycles", value);
                        $fdisplay(out_file, "T timeout");
                        $fclose(out_file);
                        $fatal(1);
                    end
                end
                // resets of one domain, the next command runs in the first cycle after
                "X": begin
                    rst_core = 1'b1;
                    repeat (3) @(negedge clk_core);
                    rst_core = 1'b0;
                end
                "Y": begin
                    @(negedge clk_tx);
                    rst_tx = 1'b1;
                    repeat (3) @(negedge clk_tx);
                    rst_tx = 1'b0;
                end
                "Q": begin
                    void'($sscanf(line, "Q %h", pending_abort));
                end
                "H": begin
                    void'($sscanf(line, "H %d", value));
                    hold = value != 0;
                end
                "P": begin
                    void'($sscanf(line, "P %d", value));
                    pop_percent = value;
                end
                "G": begin
                    void'($sscanf(line, "G %d", value));
                    gap_percent = value;
                end
                "N": begin
                    void'($sscanf(line, "N %d", value));
                    counting = value != 0;
                end
                "E": begin
                    repeat (50) @(negedge clk_core);
                    while (egress_busy || rd_desc_valid)
                        @(negedge clk_core);
                    $fdisplay(out_file, "K %0d %0d %0d %0d %0d", cnt_rows, cnt_matched, cnt_bytes,
                              cnt_datagrams, cnt_errors);
                    $fclose(out_file);
                    $display("done after %0d core cycles, %0d tasks ended", cycles, ended);
                    finished = 1'b1;
                end
                default: begin
                    $display("FAIL bad stimulus line %s", line);
                    $fatal(1);
                end
            endcase
        end
        if (!finished) begin
            $display("FAIL stimulus ended without E");
            $fatal(1);
        end
        $finish;
    end

endmodule
