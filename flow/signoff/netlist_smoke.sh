#!/bin/bash
# usage: flow/signoff/netlist_smoke.sh [NETLIST_JSON]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

json=${1:-build/synth/qf_card_top.json}
out=${NETLIST_OUT:-build/signoff/netlist}
cells=$(yosys-config --datdir)/ecp5
start=$(date +%s)

if [ ! -f "$json" ]; then
    echo "NETLIST FAIL: no synthesized netlist $json (make synth writes it)"
    exit 1
fi
if [ ! -f "$cells/cells_sim.v" ]; then
    echo "NETLIST FAIL: no ECP5 cell models in $cells"
    exit 1
fi
mkdir -p "$out"

# netlist as Verilog
if ! yosys -q -l "$out/write.log" -p "read_json $json; write_verilog -noattr $out/qf_card_top.v"; then
    echo "NETLIST FAIL: write_verilog (see $out/write.log)"
    exit 1
fi

# Bind the logic cells to the installed models in yosys and flatten them, because Verilator
# had not finished compiling 120k separately parameterized cell instances after 25 minutes.
# The I/O and clock primitives stay instances and take their models in the simulator, and
# the tri-state buffer of mdio takes the installed model of the Yosys cell.
# The installed cells_sim.v has DP16KD only as an empty black box, so every block RAM read
# back zero and the task manager never saw a valid frame header. The block RAMs are renamed
# to dp16kd_model, written below, and stay instances.
if ! yosys -q -l "$out/flatten.log" -p "read_verilog -lib $cells/cells_bb.v; \
        read_verilog -overwrite -I$cells $cells/cells_sim.v; read_verilog $out/qf_card_top.v; \
        hierarchy -top qf_card_top; proc; flatten; delete t:\$scopeinfo; opt_expr -mux_bool; opt_clean -purge; \
        chtype -set dp16kd_model t:DP16KD; \
        tee -o $out/cells.txt stat; write_verilog -noattr $out/qf_card_top_cells.v"; then
    echo "NETLIST FAIL: cell binding (see $out/flatten.log)"
    exit 1
fi
echo "netlist written and bound in $(( $(date +%s) - start )) s"

# block RAM model
cat > "$out/dp16kd_model.v" <<'EOF'
module dp16kd_model (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
           DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
           DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    localparam [20479:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // 9-bit bytes, bytes 2n and 2n+1 form 18-bit word n, bytes 4n to 4n+3 form 36-bit word n
    reg [8:0] mem [0:2047];
    integer i;

    initial begin
        for (i = 0; i < 1024; i = i + 1) begin
            mem[2 * i]     = INITVAL[20 * i +: 9];
            mem[2 * i + 1] = INITVAL[20 * i + 9 +: 9];
        end
    end

    function [35:0] fetch(input integer width, input [13:0] address);
        case (width)
            36:      fetch = {mem[{address[13:5], 2'd3}], mem[{address[13:5], 2'd2}],
                              mem[{address[13:5], 2'd1}], mem[{address[13:5], 2'd0}]};
            18:      fetch = {18'd0, mem[{address[13:4], 1'b1}], mem[{address[13:4], 1'b0}]};
            default: fetch = {27'd0, mem[address[13:3]]};
        endcase
    endfunction

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                             ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                             ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // in the 36-bit mode port A writes DIB:DIA and port B reads onto DOB:DOA
    wire [35:0] write_a = {data_b, data_a};
    wire [35:0] write_b = {18'd0, data_b};

    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1",
                                           CSDECODE_A[7:0] == "1"};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1",
                                           CSDECODE_B[7:0] == "1"};
    wire enable_a = CEA && select_a;
    wire enable_b = CEB && select_b;
    wire clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire reset_a  = (RESETMODE == "ASYNC") && RSTA;
    wire reset_b  = (RESETMODE == "ASYNC") && RSTB;

    reg [35:0] out_a = 36'd0;
    reg [35:0] out_b = 36'd0;
    reg [17:0] reg_a = 18'd0;
    reg [17:0] reg_b = 18'd0;
    integer byte_a;
    integer byte_b;

    // A read in the cycle of a write on the other port returns the old data. A write
    // holds the port's own output in NORMAL mode and reads the old data in
    // READBEFOREWRITE mode.
    always @(posedge clock_a or posedge reset_a) begin
        if (reset_a || RSTA)
            out_a <= 36'd0;
        else if (enable_a && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
            out_a <= fetch(DATA_WIDTH_A, address_a);

        if (!reset_a && enable_a && WEA)
            case (DATA_WIDTH_A)
                36: for (byte_a = 0; byte_a < 4; byte_a = byte_a + 1)
                        if (address_a[byte_a])
                            mem[{address_a[13:5], byte_a[1:0]}] <= write_a[9 * byte_a +: 9];
                18: for (byte_a = 0; byte_a < 2; byte_a = byte_a + 1)
                        if (address_a[byte_a])
                            mem[{address_a[13:4], byte_a[0]}] <= write_a[9 * byte_a +: 9];
                default: mem[address_a[13:3]] <= write_a[8:0];
            endcase
    end

    always @(posedge clock_b or posedge reset_b) begin
        if (reset_b || RSTB)
            out_b <= 36'd0;
        else if (enable_b && (!WEB || WRITEMODE_B == "READBEFOREWRITE"))
            out_b <= fetch(DATA_WIDTH_B, address_b);

        if (!reset_b && enable_b && WEB)
            case (DATA_WIDTH_B)
                18: for (byte_b = 0; byte_b < 2; byte_b = byte_b + 1)
                        if (address_b[byte_b])
                            mem[{address_b[13:4], byte_b[0]}] <= write_b[9 * byte_b +: 9];
                default: mem[address_b[13:3]] <= write_b[8:0];
            endcase
    end

    // output registers (REGMODE OUTREG), enabled by OCE and cleared with the read data
    always @(posedge clock_a or posedge reset_a) begin
        if (reset_a || RSTA)
            reg_a <= 18'd0;
        else if (OCEA)
            reg_a <= out_a[17:0];
    end

    always @(posedge clock_b or posedge reset_b) begin
        if (reset_b || RSTB)
            reg_b <= 18'd0;
        else if (OCEB)
            reg_b <= out_b[17:0];
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (DATA_WIDTH_B == 36) ? out_b[17:0]
                                                                    : (REGMODE_A == "OUTREG") ? reg_a : out_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (DATA_WIDTH_B == 36) ? out_b[35:18]
                                                                    : (REGMODE_B == "OUTREG") ? reg_b : out_b[17:0];

    // settings that synth_ecp5 did not use on this card are not modelled
    initial begin
        if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) && DATA_WIDTH_A == DATA_WIDTH_B))
            $fatal(1, "dp16kd_model %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "dp16kd_model %m: register modes %0s and %0s are not modelled", REGMODE_A, REGMODE_B);
        if (DATA_WIDTH_A == 36 && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG"))
            $fatal(1, "dp16kd_model %m: output registers in the 36-bit mode are not modelled");
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "READBEFOREWRITE")
            || (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "dp16kd_model %m: write modes %0s and %0s are not modelled", WRITEMODE_A, WRITEMODE_B);
    end

endmodule
EOF

# the smoke case on the netlist, same checks as on the RTL
python3 flow/signoff/run_cases.py --out "$out" --list smoke --case smoke --jobs 2 --parallel 1 \
    --build-timeout 1800 --verilator-arg=-I"$cells" --verilator-arg=-MAKEFLAGS --verilator-arg="OPT_FAST=-O0 OPT_SLOW=-O0" \
    --dut sim/ecp5/*.v "$cells/cells_sim.v" "$(yosys-config --datdir)/simcells.v" "$out/dp16kd_model.v" \
    "$out/qf_card_top_cells.v"
status=$?
echo "netlist smoke $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
    echo "NETLIST FAIL"
    exit 1
fi
echo "NETLIST PASS"
