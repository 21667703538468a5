`timescale 1ns/1ps
module cdc_fifo_tb;

    logic wr_clk = 0, rd_clk = 0;
    logic wr_rst = 1, rd_rst = 1;
    logic wr_valid = 0, wr_ready, rd_valid, rd_ready = 0;
    logic [15:0] wr_data = 0, rd_data;
    int expected = 0, received = 0, errors = 0;

    always #5.0 wr_clk = ~wr_clk;
    always #3.7 rd_clk = ~rd_clk;

    cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(3)) dut (.*);

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) wr_data <= wr_data + 1;
        wr_valid <= ($urandom % 4) != 0 && wr_data < 2000;
    end

    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (rd_data != expected[15:0]) begin
                errors++;
                $display("mismatch: got %0d expected %0d", rd_data, expected);
            end
            expected++;
            received++;
        end
        rd_ready <= ($urandom % 3) != 0;
    end

    // no transfer may be accepted while either side is in reset
    always @(posedge wr_clk) if (wr_rst && wr_ready) begin errors++; $display("wr_ready in reset"); end

    initial begin
        #50 wr_rst = 0; rd_rst = 0;
        #30000;
        if (received != 2000) begin errors++; $display("received %0d of 2000", received); end
        if (errors == 0) $display("PASS cdc_fifo"); else $display("FAIL cdc_fifo: %0d errors", errors);
        $finish;
    end

endmodule
