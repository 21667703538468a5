`timescale 1ns/1ps
module mdio_phy (
    input  logic mdc,
    inout  wire  mdio
);
    import tb_pkg::*;

    // clause 22 frames as seen on the wire, and read data driven back
    logic drive = 0;
    logic drive_value = 1;
    int ones = 0;
    int position = -1;
    logic [29:0] fields;
    int writes = 0, reads = 0;
    int last_phy, last_register, last_data, last_op;

    assign mdio = drive ? drive_value : 1'bz;

    function automatic logic [15:0] register_value(int phy, int register);
        return 16'h7900 | (phy << 5) | register;
    endfunction

    function automatic string operation_name(int op);
        return op == 1 ? "write" : "read";
    endfunction

    always @(posedge mdc) begin
        logic value;
        value = mdio === 1'b0 ? 1'b0 : 1'b1;
        if (position < 0) begin
            // preamble of at least 32 ones, then start 01
            if (value)
                ones++;
            else if (ones >= 32) begin
                position = 0;
                ones = 0;
            end else
                ones = 0;
        end else if (position == 0) begin
            if (!value)
                fail("mdio: start bits are not 01");
            position = value ? 1 : -1;
        end else begin
            fields[30 - position] = value;
            position++;
            if (position == 31) begin
                last_op = fields[29:28];
                last_phy = fields[27:23];
                last_register = fields[22:18];
                last_data = fields[15:0];
                if (last_op == 2'b01) begin
                    writes++;
                    if (fields[17:16] != 2'b10)
                        fail($sformatf("mdio: write turnaround %b", fields[17:16]));
                end else if (last_op == 2'b10)
                    reads++;
                else
                    fail($sformatf("mdio: opcode %b", last_op));
                note($sformatf("mdio: %s phy %0d register %0d data %04x", operation_name(last_op),
                               last_phy, last_register, last_data));
                position = -1;
            end
        end
    end

    // a read is answered after its turnaround: 0, then 16 data bits, each set up at the falling edge
    always @(negedge mdc) begin
        drive = 0;
        if (fields[29:28] == 2'b10 && position >= 14 && position <= 30) begin
            drive = 1;
            drive_value = position == 14 ? 1'b0 : register_value(fields[27:23], fields[22:18])[30 - position];
        end
    end

endmodule
