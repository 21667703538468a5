module mgmt_spi (
    input  logic        clk,
    input  logic        rst,

    input  logic        bmc_sck,
    input  logic        bmc_csn,
    input  logic        bmc_mosi,
    output logic        bmc_miso,

    output logic        wr_en,
    output logic [15:0] wr_addr,
    output logic [31:0] wr_data,

    output logic        rd_req,
    output logic [15:0] rd_addr,
    output logic        rd_first,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,

    output logic        rd_commit,
    output logic [15:0] commit_addr
);

    localparam logic [7:0] CMD_WRITE = 8'h02;
    localparam logic [7:0] CMD_READ  = 8'h0B;

    // input synchronizers
    // They have no reset, so they follow the pins through a core reset and the port
    // sees bmc_csn high in the first cycle after the release.
    logic sck_sync;
    logic csn_sync;
    logic mosi_sync;
    logic sck_last;
    logic sck_rise;

    sync_bit #(.WIDTH(3)) pin_sync (
        .clk (clk),
        .rst (1'b0),
        .d   ({bmc_sck, bmc_csn, bmc_mosi}),
        .q   ({sck_sync, csn_sync, mosi_sync})
    );

    always_ff @(posedge clk)
        sck_last <= sck_sync;

    assign sck_rise = sck_sync & ~sck_last;

    // transaction
    typedef enum logic [2:0] {
        WAIT_HIGH,
        IDLE,
        COMMAND,
        ADDRESS,
        TURNAROUND,
        DATA,
        IGNORE
    } state_t;

    state_t      state;
    logic [4:0]  count;
    logic [30:0] shift_in;
    logic        write;
    logic [15:0] address;
    logic [31:0] next_word;
    logic [31:0] shift_out;
    logic [15:0] launched_addr;
    logic [31:0] word_in;

    assign word_in = {shift_in, mosi_sync};

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            next_word <= '0;
        else if (rd_valid)
            next_word <= rd_data;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= WAIT_HIGH;
            count         <= '0;
            shift_in      <= '0;
            write         <= 1'b0;
            address       <= '0;
            shift_out     <= '0;
            launched_addr <= '0;
            bmc_miso      <= 1'b0;
            wr_en         <= 1'b0;
            wr_addr       <= '0;
            wr_data       <= '0;
            rd_req        <= 1'b0;
            rd_addr       <= '0;
            rd_first      <= 1'b0;
            rd_commit     <= 1'b0;
            commit_addr   <= '0;
        end else begin
            wr_en     <= 1'b0;
            rd_req    <= 1'b0;
            rd_commit <= 1'b0;

            if (csn_sync) begin
                state    <= IDLE;
                bmc_miso <= 1'b0;
            end else begin
                case (state)
                    WAIT_HIGH, IGNORE: ;

                    IDLE: begin
                        state <= COMMAND;
                        count <= '0;
                    end

                    default: if (sck_rise) begin
                        shift_in <= word_in[30:0];
                        count    <= count + 5'd1;

                        case (state)
                            COMMAND: if (count == 5'd7) begin
                                count <= '0;
                                write <= word_in[7:0] == CMD_WRITE;
                                if (word_in[7:0] == CMD_WRITE || word_in[7:0] == CMD_READ)
                                    state <= ADDRESS;
                                else
                                    state <= IGNORE;
                            end

                            ADDRESS: if (count == 5'd15) begin
                                count   <= '0;
                                address <= word_in[15:0];
                                if (write) begin
                                    state <= DATA;
                                end else begin
                                    state    <= TURNAROUND;
                                    rd_req   <= 1'b1;
                                    rd_addr  <= word_in[15:0];
                                    rd_first <= 1'b1;
                                end
                            end

                            TURNAROUND: if (count == 5'd7) begin
                                count <= '0;
                                state <= DATA;
                            end

                            default: if (write && count == 5'd31) begin
                                wr_en   <= 1'b1;
                                wr_addr <= address;
                                wr_data <= word_in;
                                address <= address + 16'd1;
                            end

                        endcase

                        // read data, launched on the edge on which the bmc samples the previous bit
                        if (!write && ((state == TURNAROUND && count == 5'd7) || (state == DATA && count == 5'd31))) begin
                            bmc_miso      <= next_word[31];
                            shift_out     <= {next_word[30:0], 1'b0};
                            launched_addr <= address;
                            address       <= address + 16'd1;
                            rd_req        <= 1'b1;
                            rd_addr       <= address + 16'd1;
                            rd_first      <= 1'b0;
                        end else if (!write && state == DATA) begin
                            bmc_miso  <= shift_out[31];
                            shift_out <= {shift_out[30:0], 1'b0};
                        end

                        // the word counts as read once the bmc has sampled its first bit
                        if (!write && state == DATA && count == 5'd0) begin
                            rd_commit   <= 1'b1;
                            commit_addr <= launched_addr;
                        end
                    end
                endcase
            end
        end
    end

endmodule
