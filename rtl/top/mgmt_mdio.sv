module mgmt_mdio #(
    parameter int HALF_PERIOD = 20
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        read,
    input  logic [4:0]  phy,
    input  logic [4:0]  register,
    input  logic [15:0] write_data,

    output logic        busy,
    output logic        done,
    output logic [15:0] read_data,
    output logic        read_valid,

    output logic        mdc,
    output logic        mdio_o,
    output logic        mdio_oe,
    input  logic        mdio_i
);

    localparam int TICK_WIDTH = $clog2(2 * HALF_PERIOD);

    // Read data is taken from the synchronizer two cycles after the rising edge, which is
    // the pin state at the edge itself.
    logic mdio_sync;

    sync_bit data_sync (.clk(clk), .rst(rst), .d(mdio_i), .q(mdio_sync));

    logic [TICK_WIDTH-1:0] tick;
    logic [5:0]            bit_index;
    logic [31:0]           frame;
    logic                  reading;
    logic                  past_46;

    // bit index 46 or above
    assign past_46 = bit_index[5] && (bit_index[4] || &bit_index[3:1]);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy       <= 1'b0;
            done       <= 1'b0;
            read_data  <= '0;
            read_valid <= 1'b0;
            tick       <= '0;
            bit_index  <= '0;
            frame      <= '0;
            reading    <= 1'b0;
            mdc        <= 1'b0;
            mdio_o     <= 1'b1;
            mdio_oe    <= 1'b0;
        end else begin
            done <= 1'b0;

            if (!busy) begin
                if (start) begin
                    busy      <= 1'b1;
                    reading   <= read;
                    tick      <= '0;
                    bit_index <= '0;
                    frame     <= {2'b01, read ? 2'b10 : 2'b01, phy, register, 2'b10,
                                  read ? 16'h0000 : write_data};
                    if (read)
                        read_valid <= 1'b0;
                end
            end else begin
                tick <= tick + 1'b1;

                // falling edge: next bit out, released from the turnaround of a read on
                // The 32 preamble ones come from the bit index, so the frame holds only the
                // 32 bits after them.
                if (tick == '0) begin
                    mdc     <= 1'b0;
                    mdio_o  <= !bit_index[5] || frame[31];
                    mdio_oe <= !(reading && past_46);
                    if (bit_index[5])
                        frame <= {frame[30:0], 1'b0};
                end

                if (tick == TICK_WIDTH'(HALF_PERIOD))
                    mdc <= 1'b1;

                if (tick == TICK_WIDTH'(HALF_PERIOD + 2) && reading && bit_index[5] && bit_index[4])
                    read_data <= {read_data[14:0], mdio_sync};

                if (tick == TICK_WIDTH'(2 * HALF_PERIOD - 1)) begin
                    tick      <= '0;
                    bit_index <= bit_index + 6'd1;
                    if (bit_index == 6'd63) begin
                        busy    <= 1'b0;
                        done    <= 1'b1;
                        mdc     <= 1'b0;
                        mdio_o  <= 1'b1;
                        mdio_oe <= 1'b0;
                        if (reading)
                            read_valid <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
