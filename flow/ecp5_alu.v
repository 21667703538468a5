// nextpnr puts a feed-in CCU2C ahead of every carry chain whose first carry-in is connected.
// Here the lower half of the first CCU2C makes the carry-in instead (its LUT4 is zero with
// B0, C0 and D0 high, so its carry-out is its LUT2, which is A0), so an odd width fills its
// chain exactly and needs one CCU2C fewer. Even widths fail this map and take the Yosys one.

(* techmap_celltype = "$alu" *)
module _85_ccu2c_alu_odd (A, B, CI, BI, X, Y, CO);
	parameter A_SIGNED = 0;
	parameter B_SIGNED = 0;
	parameter A_WIDTH = 1;
	parameter B_WIDTH = 1;
	parameter Y_WIDTH = 1;

	(* force_downto *)
	input [A_WIDTH-1:0] A;
	(* force_downto *)
	input [B_WIDTH-1:0] B;
	(* force_downto *)
	output [Y_WIDTH-1:0] X, Y;

	input CI, BI;
	(* force_downto *)
	output [Y_WIDTH-1:0] CO;

	wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || Y_WIDTH % 2 == 0;

	(* force_downto *)
	wire [Y_WIDTH-1:0] A_buf, B_buf;
	\$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
	\$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

	localparam HALVES = Y_WIDTH + 1;

	(* force_downto *)
	wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;
	(* force_downto *)
	wire [HALVES-1:0] FCO, S;

	generate if (Y_WIDTH > 4 && Y_WIDTH % 2 == 1) begin:odd
		// the first CCU2C is marked, so flow/trim_carry.py can disconnect its carry-in,
		// which Yosys ties low
		(* ccu2c_carry_start *)
		CCU2C #(
			.INIT0(16'b0000000000001010),
			.INIT1(16'b1001011010101010),
			.INJECT1_0("NO"),
			.INJECT1_1("NO")
		) first (
			.CIN(1'bx),
			.A0(CI), .B0(1'b1), .C0(1'b1), .D0(1'b1),
			.A1(A_buf[0]), .B1(B_buf[0]), .C1(BI), .D1(1'b1),
			.S0(S[0]), .S1(S[1]),
			.COUT(FCO[0])
		);

		genvar k;
		for (k = 2; k < HALVES; k = k + 2) begin:slice
			CCU2C #(
				.INIT0(16'b1001011010101010),
				.INIT1(16'b1001011010101010),
				.INJECT1_0("NO"),
				.INJECT1_1("NO")
			) ccu2c_i (
				.CIN(FCO[k-2]),
				.A0(A_buf[k-1]), .B0(B_buf[k-1]), .C0(BI), .D0(1'b1),
				.A1(A_buf[k]), .B1(B_buf[k]), .C1(BI), .D1(1'b1),
				.S0(S[k]), .S1(S[k+1]),
				.COUT(FCO[k])
			);
		end

		// bit i sits in half i + 1; an odd half ends a CCU2C, an even one is rebuilt in LUTs
		genvar i;
		for (i = 0; i < Y_WIDTH; i = i + 1) begin:bits
			assign Y[i] = S[i+1];
			if (i % 2 == 0) begin
				assign CO[i] = FCO[i];
			end else begin
				assign CO[i] = (A_buf[i] && BB[i]) || (FCO[i-1] && (A_buf[i] || BB[i]));
			end
		end

	end endgenerate

	assign X = A_buf ^ BB;
endmodule
