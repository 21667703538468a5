// A 512 x 36 block RAM written on clk_write and read on clk_read. The read word is taken by
// registers whose clock runs two LUTs behind clk_read, so the hold check must time the word
// from the read clock (CLKB) even on DOA, which belongs to the write port in narrower modes.
module hold_ram36 (input clk_write, input clk_read, input d, output q);
    reg [35:0] mem [0:511];

    // write side
    reg [35:0] write_word;
    reg [8:0] write_address;
    always @(posedge clk_write) begin
        write_word <= {write_word[34:0], d};
        write_address <= write_address + 1'b1;
        mem[write_address] <= write_word;
    end

    // read side
    reg [8:0] read_address;
    reg [35:0] read_word;
    always @(posedge clk_read) begin
        read_address <= read_address + 1'b1;
        read_word <= mem[read_address];
    end

    // late capture
    wire late0, late;
    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay0 (.A(clk_read), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late0));
    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay1 (.A(late0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late));
    reg [35:0] held;
    always @(posedge late) held <= read_word;
    assign q = ^held;
endmodule
