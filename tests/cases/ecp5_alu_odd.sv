module ecp5_alu_odd (
    input  logic [6:0]        a7,
    input  logic [6:0]        b7,
    input  logic [8:0]        a9,
    input  logic [8:0]        b9,
    input  logic [4:0]        a5,
    input  logic [4:0]        b5,
    input  logic [10:0]       a11,
    input  logic [10:0]       b11,
    input  logic signed [6:0] s7,
    input  logic signed [6:0] t7,
    input  logic              c,
    output logic [6:0]        add7,
    output logic [6:0]        sub7,
    output logic [6:0]        inc7,
    output logic [8:0]        add9,
    output logic [8:0]        sub9,
    output logic [4:0]        add5,
    output logic [10:0]       add11,
    output logic [7:0]        wide7,
    output logic              lt7,
    output logic              ge9,
    output logic              slt7,
    output logic              gt11
);

    assign add7  = a7 + b7;
    assign sub7  = a7 - b7;
    assign inc7  = a7 + 7'(c);
    assign add9  = a9 + b9 + 9'(c);
    assign sub9  = a9 - b9 - 9'(c);
    assign add5  = a5 + b5;
    assign add11 = a11 + b11;
    assign wide7 = a7 + b7;
    assign lt7   = a7 < b7;
    assign ge9   = a9 >= b9;
    assign slt7  = s7 < t7;
    assign gt11  = a11 > b11;

endmodule
