`timescale 1ns / 1ps

module tb_text_fe #(
    parameter int SHARED = 0,
    parameter int STAGES = 1
);

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    logic            cfg_we = 1'b0;
    logic [5:0]      cfg_addr = '0;
    logic [63:0]     cfg_data = '0;
    logic            task_open = 1'b0;
    logic            task_abort = 1'b0;
    logic            lf_valid = 1'b0;
    logic            lf_ready;
    logic [31:0]     lf_data = '0;
    logic [2:0]      lf_bytes = '0;
    logic            lf_eot = 1'b0;
    logic            lf_flush;
    logic            tf_valid;
    logic            tf_ready = 1'b0;
    logic [31:0]     tf_data;
    logic [3:0]      tf_keep;
    logic [3:0][5:0] tf_field;
    logic [3:0]      tf_sep;
    logic [3:0]      tf_term;
    logic [3:0][7:0] tf_pred;
    logic            tf_eot;
    logic            tf_error;
    logic [7:0]      tf_error_code;
    logic [1:0]      tf_error_lane;

    logic            cfg1_we = 1'b0;
    logic [5:0]      cfg1_addr = '0;
    logic [63:0]     cfg1_data = '0;
    logic            open1 = 1'b0;
    logic            abort1 = 1'b0;

    text_fe_wrap #(.SHARED(SHARED), .STAGES(STAGES)) dut (.*);

    // second lane: a descriptor of eight decimal slots alongside every descriptor of the
    // lane under test, with a random offset, then an open or not
    logic [63:0] other_word [$];
    int          other_delay = 0;
    int          other_open = -1;
    bit          other_abort = 0;
    bit          other_wants_open = 0;

    always @(negedge clk) begin
        cfg1_we <= 1'b0;
        open1   <= 1'b0;
        abort1  <= 1'b0;
        if (other_abort) begin
            abort1 <= 1'b1;
            other_abort = 0;
        end else if (other_delay > 0) begin
            other_delay--;
        end else if (other_word.size() > 0) begin
            cfg1_we   <= 1'b1;
            cfg1_addr <= 6'(56 - other_word.size());
            cfg1_data <= other_word.pop_front();
            if (other_word.size() == 0)
                other_open = other_wants_open ? $urandom_range(2) : -1;
        end else if (other_open == 0) begin
            open1 <= 1'b1;
            other_open = -1;
        end else if (other_open > 0) begin
            other_open--;
        end
    end

    task automatic other_descriptor();
        other_word.delete();
        for (int a = 0; a < 56; a++) begin
            logic [63:0] w;
            w = {$urandom, $urandom};
            if (a == 0)
                w = 64'h0000_0122_0a2c_0000;
            else if (a >= 8 && (a - 8) % 6 == 0)
                w = 64'h0000_0000_0601_0100 | 64'($urandom_range(3));
            else if (a >= 8 && (a - 8) % 6 == 1)
                w = {4'h8, w[59:0]};
            other_word.push_back(w);
        end
        // the loader sees the abort STAGES + 2 cycles after the lane, and no earlier
        // than that may the lane's next descriptor begin
        other_abort      = 1;
        other_delay      = STAGES + 1 + $urandom_range(3);
        other_open       = -1;
        other_wants_open = $urandom_range(9) < 8;
    endtask

    // lane fifo model
    logic [31:0] q_data [$];
    logic [2:0]  q_bytes [$];
    logic        q_eot [$];

    int stall_in = 0;
    int stall_out = 0;
    int cycle = 0;
    int log_fd;
    int final_seen = 0;
    int flushes = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // four-state check of the control outputs
        if (!rst && ($isunknown(lf_ready) || $isunknown(tf_valid) || $isunknown(lf_flush)))
            $fdisplay(log_fd, "X %0d control", cycle);
        if (tf_valid) begin
            for (int l = 0; l < 4; l++)
                if (tf_keep[l] && $isunknown(tf_data[8 * l +: 8]))
                    $fdisplay(log_fd, "X %0d data", cycle);
            if ($isunknown(tf_keep) || $isunknown(tf_field) || $isunknown(tf_sep)
                || $isunknown(tf_term) || $isunknown(tf_pred) || $isunknown(tf_eot)
                || $isunknown(tf_error) || $isunknown(tf_error_code) || $isunknown(tf_error_lane))
                $fdisplay(log_fd, "X %0d beat", cycle);
        end

        // input taken while the loader still writes the lane's tables
        if (lf_valid && lf_ready && dut.loader.busy && dut.loader.cur == '0) begin
            $fdisplay(log_fd, "L %0d", cycle);
            $fflush(log_fd);
        end

        if (lf_valid && lf_ready) begin
            $fdisplay(log_fd, "I %0d", cycle);
            void'(q_data.pop_front());
            void'(q_bytes.pop_front());
            void'(q_eot.pop_front());
        end

        if (tf_valid && tf_ready) begin
            $fdisplay(log_fd, "B %0d %08x %01x %06x %01x %01x %08x %0d %0d %0d %0d",
                      cycle, tf_data, tf_keep, tf_field, tf_sep, tf_term, tf_pred,
                      tf_eot, tf_error, tf_error_code, tf_error_lane);
            if (tf_eot)
                final_seen = 1;
        end

        if (lf_flush) begin
            bit found;
            flushes++;
            found = 0;
            while (q_eot.size() > 0 && !found) begin
                found = q_eot[0];
                void'(q_data.pop_front());
                void'(q_bytes.pop_front());
                void'(q_eot.pop_front());
            end
            $fdisplay(log_fd, "F %0d %0d", cycle, found);
        end
    end

    // valid and ready are driven between clock edges
    always @(negedge clk) begin
        if (q_data.size() > 0 && $urandom_range(99) >= stall_in) begin
            lf_valid <= 1'b1;
            lf_data  <= q_data[0];
            lf_bytes <= q_bytes[0];
            lf_eot   <= q_eot[0];
        end else begin
            lf_valid <= 1'b0;
            lf_data  <= 32'hxxxx_xxxx;
            lf_bytes <= 3'bxxx;
            lf_eot   <= 1'bx;
        end
        tf_ready <= $urandom_range(99) >= stall_out;
    end

    task automatic tick(input int n);
        repeat (n) @(negedge clk);
    endtask

    initial begin
        string cmd_file;
        string log_file;
        int    fd;
        string cmd;
        int    rc;
        int    a;
        int    b;
        int    c;
        logic [63:0] word;
        int    seed;

        if (!$value$plusargs("cmd=%s", cmd_file))
            $fatal(1, "missing +cmd");
        if (!$value$plusargs("log=%s", log_file))
            $fatal(1, "missing +log");
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        fd = $fopen(cmd_file, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s", cmd_file);
        log_fd = $fopen(log_file, "w");

        tick(3);
        rst = 1'b0;
        tick(2);

        while (!$feof(fd)) begin
            rc = $fscanf(fd, "%s", cmd);
            if (rc != 1)
                break;
            if (cmd == "C") begin
                rc = $fscanf(fd, "%d %h", a, word);
                if (SHARED != 0 && a == 0) begin
                    other_descriptor();
                    tick(STAGES + 1);
                end
                cfg_we = 1'b1;
                cfg_addr = a[5:0];
                cfg_data = word;
                tick(1);
                cfg_we = 1'b0;
            end else if (cmd == "S") begin
                rc = $fscanf(fd, "%d %d", a, b);
                stall_in  = a;
                stall_out = b;
            end else if (cmd == "O") begin
                if (SHARED != 0)
                    tick($urandom_range(10));
                final_seen = 0;
                $fdisplay(log_fd, "O %0d", cycle);
                task_open = 1'b1;
                tick(1);
                task_open = 1'b0;
            end else if (cmd == "P") begin
                // an open, and a second one that restarts the load a cycles later
                rc = $fscanf(fd, "%d", a);
                task_open = 1'b1;
                tick(1);
                task_open = 1'b0;
                tick(a);
                final_seen = 0;
                $fdisplay(log_fd, "O %0d", cycle);
                task_open = 1'b1;
                tick(1);
                task_open = 1'b0;
            end else if (cmd == "W") begin
                rc = $fscanf(fd, "%h %d %d", word, b, c);
                q_data.push_back(word[31:0]);
                q_bytes.push_back(b[2:0]);
                q_eot.push_back(c != 0);
            end else if (cmd == "X") begin
                rc = $fscanf(fd, "%d", a);
                tick(a);
                task_abort = 1'b1;
                tick(1);
                task_abort = 1'b0;
                q_data.delete();
                q_bytes.delete();
                q_eot.delete();
                $fdisplay(log_fd, "A %0d", cycle);
                tick(STAGES + 1);
            end else if (cmd == "R") begin
                // the next command is applied in the first cycle after the release
                rc = $fscanf(fd, "%d", a);
                tick(a);
                rst = 1'b1;
                other_word.delete();
                other_open = -1;
                q_data.delete();
                q_bytes.delete();
                q_eot.delete();
                tick(2);
                $fdisplay(log_fd, "R %0d", cycle);
                rst = 1'b0;
            end else if (cmd == "E") begin
                a = 0;
                while (!final_seen && a < 400000) begin
                    tick(1);
                    a++;
                end
                if (!final_seen)
                    $fdisplay(log_fd, "T %0d", cycle);
                tick(4);
                $fdisplay(log_fd, "E %0d %0d", cycle, q_data.size());
                q_data.delete();
                q_bytes.delete();
                q_eot.delete();
            end else begin
                $fatal(1, "bad command %s", cmd);
            end
        end
        $fclose(log_fd);
        $finish;
    end

endmodule
