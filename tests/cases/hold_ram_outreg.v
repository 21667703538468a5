// A block RAM read through its output register (REGMODE_B OUTREG), as the slot tables are,
// into registers four LUTs behind the RAM's clock. The output register leaves DOB about
// 0.7 ns after CLKB against 4.2 ns without it, so the read word overtakes the late clock.
module hold_ram_outreg (input clk, input d, output q);
    reg [17:0] write_word;
    reg [9:0] write_address;
    reg [9:0] read_address;
    always @(posedge clk) begin
        write_word <= {write_word[16:0], d};
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
    end

    // AD[13:4] is the word address and AD[1:0] are the byte write enables
    wire [17:0] read_word;
    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
             .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")) ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_address[9]), .ADA12(write_address[8]), .ADA11(write_address[7]), .ADA10(write_address[6]),
        .ADA9(write_address[5]), .ADA8(write_address[4]), .ADA7(write_address[3]), .ADA6(write_address[2]),
        .ADA5(write_address[1]), .ADA4(write_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
        .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]), .DIA14(write_word[14]),
        .DIA13(write_word[13]), .DIA12(write_word[12]), .DIA11(write_word[11]), .DIA10(write_word[10]),
        .DIA9(write_word[9]), .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
        .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]), .DIA2(write_word[2]),
        .DIA1(write_word[1]), .DIA0(write_word[0]),
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_address[9]), .ADB12(read_address[8]), .ADB11(read_address[7]), .ADB10(read_address[6]),
        .ADB9(read_address[5]), .ADB8(read_address[4]), .ADB7(read_address[3]), .ADB6(read_address[2]),
        .ADB5(read_address[1]), .ADB4(read_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DOB17(read_word[17]), .DOB16(read_word[16]), .DOB15(read_word[15]), .DOB14(read_word[14]),
        .DOB13(read_word[13]), .DOB12(read_word[12]), .DOB11(read_word[11]), .DOB10(read_word[10]),
        .DOB9(read_word[9]), .DOB8(read_word[8]), .DOB7(read_word[7]), .DOB6(read_word[6]),
        .DOB5(read_word[5]), .DOB4(read_word[4]), .DOB3(read_word[3]), .DOB2(read_word[2]),
        .DOB1(read_word[1]), .DOB0(read_word[0]));

    // late capture
    wire [3:0] late;
    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay0 (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late[0]));
    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay1 (.A(late[0]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late[1]));
    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay2 (.A(late[1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late[2]));
    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay3 (.A(late[2]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late[3]));
    reg [17:0] held;
    always @(posedge late[3]) held <= read_word;
    assign q = ^held;
endmodule
