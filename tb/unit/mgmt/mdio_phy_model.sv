`timescale 1ns/1ps

// Clause 22 management slave for PHY addresses 0 to 3. Read data leaves T_OUT after the
// rising MDC edge, the slowest that clause 22 allows.
module mdio_phy_model #(
    parameter realtime T_OUT = 300ns
) (
    input  logic mdc,
    input  logic mdio,
    output logic drive,
    output logic drive_value
);

    logic [15:0] regs [4][32];
    int          writes;
    int          reads;
    int          errors;

    int          ones;
    int          position;
    logic [13:0] header;
    logic [15:0] data;
    logic [15:0] read_value;
    bit          in_frame;
    bit          is_read;

    initial begin
        drive       = 1'b0;
        drive_value = 1'b1;
        for (int p = 0; p < 4; p++)
            for (int r = 0; r < 32; r++)
                regs[p][r] = 16'(p * 256 + r);
    end

    task automatic drive_after(input logic enable, input logic value);
        fork
            begin
                #(T_OUT);
                drive       = enable;
                drive_value = value;
            end
        join_none
    endtask

    // position counts the bits after the preamble: 0 and 1 start, 2 and 3 opcode,
    // 4 to 8 phy address, 9 to 13 register, 14 and 15 turnaround, 16 to 31 data
    always @(posedge mdc) begin
        if (!in_frame) begin
            if (mdio === 1'b1) begin
                ones++;
            end else begin
                if (ones >= 32) begin
                    in_frame = 1'b1;
                    position = 1;
                    header   = '0;
                end else if (ones > 0) begin
                    errors++;
                end
                ones = 0;
            end
        end else begin
            if (position < 14)
                header = {header[12:0], mdio};
            if (position == 1 && mdio !== 1'b1)
                errors++;
            if (position == 13) begin
                is_read    = header[11:10] == 2'b10;
                read_value = regs[header[6:5]][header[4:0]];
                if (header[11:10] != 2'b10 && header[11:10] != 2'b01)
                    errors++;
                if (header[9:5] > 5'd3)
                    in_frame = 1'b0;
            end
            if (is_read) begin
                if (position == 14)
                    drive_after(1'b1, 1'b0);
                if (position >= 15 && position <= 30)
                    drive_after(1'b1, read_value[30 - position]);
                if (position == 31) begin
                    drive_after(1'b0, 1'b1);
                    reads++;
                end
            end else begin
                if (position == 14 && mdio !== 1'b1)
                    errors++;
                if (position == 15 && mdio !== 1'b0)
                    errors++;
                if (position >= 16)
                    data = {data[14:0], mdio};
                if (position == 31) begin
                    regs[header[6:5]][header[4:0]] = data;
                    writes++;
                end
            end
            position++;
            if (position == 32) begin
                in_frame = 1'b0;
                ones     = 0;
            end
        end
    end

endmodule
