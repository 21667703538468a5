module mgmt_flash #(
    parameter int GAP_CYCLES     = 16,
    parameter int TIMEOUT_CYCLES = 300_000_000
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        cmd_write,
    input  logic [3:0]  cmd_code,
    input  logic [23:0] flash_addr,
    input  logic [24:0] flash_length,
    input  logic [31:0] jump_crc,

    output logic        busy,
    output logic [3:0]  last_command,
    output logic        refused,
    output logic        jump_done,
    output logic        jump_pass,
    output logic        timeout,
    output logic [31:0] region_crc,

    output logic        done_event,
    output logic        refused_event,
    output logic        jump_fail_event,

    // page buffer, register side
    input  logic        page_access,
    input  logic        page_we,
    input  logic [5:0]  page_addr,
    input  logic [31:0] page_wdata,
    output logic [31:0] page_rdata,

    output logic        flash_csn,
    output logic        flash_mosi,
    input  logic        flash_miso
);

    localparam logic [3:0] CODE_ERASE   = 4'd1;
    localparam logic [3:0] CODE_PROGRAM = 4'd2;
    localparam logic [3:0] CODE_READ    = 4'd3;
    localparam logic [3:0] CODE_CRC     = 4'd4;
    localparam logic [3:0] CODE_JUMP    = 4'd5;

    localparam logic [23:0] JUMP_ADDR = 24'hFFFF00;

    localparam int GAP_WIDTH     = $clog2(GAP_CYCLES + 1);
    localparam int TIMEOUT_WIDTH = $clog2(TIMEOUT_CYCLES + 1);

    typedef enum logic [2:0] {
        STEP_WREN,
        STEP_ERASE,
        STEP_PROGRAM,
        STEP_POLL,
        STEP_READ,
        STEP_CRC,
        STEP_JUMP,
        STEP_END
    } step_t;

    typedef enum logic [3:0] {
        S_IDLE,
        S_GAP,
        S_SELECT,
        S_OPCODE,
        S_ADDRESS,
        S_FETCH,
        S_DATA,
        S_STORE,
        S_DESELECT
    } state_t;

    // register side and commands, registered on entry
    // The register block and the page buffer are placed far apart, so the request is
    // registered here and the page read returns a cycle later than the request.
    logic        page_request;
    logic        page_write;
    logic [5:0]  page_index;
    logic [31:0] page_data;
    logic        command_write;
    logic [3:0]  command_code;
    logic        command_ok;
    logic        code_ok;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            page_request  <= 1'b0;
            page_write    <= 1'b0;
            command_write <= 1'b0;
        end else begin
            page_request  <= page_access;
            page_write    <= page_we;
            command_write <= cmd_write;
        end
    end

    always_ff @(posedge clk) begin
        page_index   <= page_addr;
        page_data    <= page_wdata;
        command_code <= cmd_code;
        command_ok   <= code_ok;
    end

    // page buffer, one port shared with the register side, which has priority
    // Both sides drive the port from registers, so no decode reaches the block ram.
    logic [31:0] page [64];
    logic        ctl_request;
    logic        ctl_write;
    logic [5:0]  ctl_index;
    logic [31:0] word;
    logic        ctl_grant;
    logic        port_we;
    logic [5:0]  port_addr;
    logic [31:0] port_wdata;

    assign ctl_grant  = ctl_request & ~page_request;
    assign port_we    = page_request ? page_write : ctl_grant & ctl_write;
    assign port_addr  = page_request ? page_index : ctl_index;
    assign port_wdata = page_request ? page_data : word;

    // the block ram output is registered once more, because its own clock-to-out is slow
    logic [31:0] page_out;

    // The read has no enable, so the write enable stays off the address path. A read in
    // the cycle of a write returns the old word, and no reader waits for it.
    always_ff @(posedge clk) begin
        if (port_we)
            page[port_addr] <= port_wdata;
        page_out   <= page[port_addr];
        page_rdata <= page_out;
    end

    // command check
    // The check is registered with the command from the address of the cycle before.
    // FLASH_ADDR takes a write two cycles after the port presents it, and two register
    // writes are a whole SPI transaction apart, so the address cannot move in between.
    always_comb begin
        case (cmd_code)
            CODE_ERASE:   code_ok = flash_addr[15:0] == 16'd0 && !flash_addr[23];
            CODE_PROGRAM: code_ok = flash_addr[7:0] == 8'd0 && !flash_addr[23];
            CODE_READ:    code_ok = flash_addr[7:0] == 8'd0;
            CODE_CRC,
            CODE_JUMP:    code_ok = 1'b1;
            default:      code_ok = 1'b0;
        endcase
    end

`ifndef SYNTHESIS
    logic [23:0] addr_before;

    always_ff @(posedge clk) begin
        addr_before <= flash_addr;
        if (command_write && flash_addr != addr_before)
            $fatal(1, "mgmt_flash %m: FLASH_ADDR changed in the cycle of a command");
    end
`endif

    // byte engine, mode 0 at a quarter of clk per half period
    logic       engine_start;
    logic [7:0] engine_tx;
    logic       engine_run;
    logic       engine_done;
    logic [2:0] phase;
    logic [2:0] bit_count;
    logic [7:0] tx_shift;
    logic [7:0] rx_shift;
    logic       miso_q;
    logic       sck;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            miso_q <= 1'b0;
        else
            miso_q <= flash_miso;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            engine_run  <= 1'b0;
            engine_done <= 1'b0;
            phase       <= '0;
            bit_count   <= '0;
            tx_shift    <= '0;
            rx_shift    <= '0;
            sck         <= 1'b0;
            flash_mosi  <= 1'b0;
        end else begin
            engine_done <= 1'b0;
            if (engine_start) begin
                engine_run <= 1'b1;
                phase      <= '0;
                bit_count  <= '0;
                tx_shift   <= {engine_tx[6:0], 1'b0};
                flash_mosi <= engine_tx[7];
            end else if (engine_run) begin
                phase <= phase + 3'd1;
                if (phase == 3'd3)
                    sck <= 1'b1;

                // flash output is taken 60 ns after the falling edge, 20 ns after the rising one
                if (phase == 3'd6)
                    rx_shift <= {rx_shift[6:0], miso_q};

                if (phase == 3'd7) begin
                    sck       <= 1'b0;
                    bit_count <= bit_count + 3'd1;
                    if (bit_count == 3'd7) begin
                        engine_run  <= 1'b0;
                        engine_done <= 1'b1;
                    end else begin
                        flash_mosi <= tx_shift[7];
                        tx_shift   <= {tx_shift[6:0], 1'b0};
                    end
                end
            end
        end
    end

    USRMCLK flash_clock (.USRMCLKI(sck), .USRMCLKTS(1'b0));

    // step sequence of each command
    step_t step;
    step_t next_step;
    logic [3:0] command;

    always_comb begin
        case (step)
            STEP_WREN:    if (command == CODE_ERASE) next_step = STEP_ERASE; else next_step = STEP_PROGRAM;
            STEP_ERASE,
            STEP_PROGRAM: next_step = STEP_POLL;
            STEP_CRC:     next_step = STEP_JUMP;
            default:      next_step = STEP_END;
        endcase
    end

    logic [7:0]  opcode;
    logic        has_address;
    logic [23:0] step_addr;

    always_comb begin
        has_address = 1'b1;
        case (step)
            STEP_WREN:    begin opcode = 8'h06; has_address = 1'b0; end
            STEP_ERASE:   opcode = 8'hD8;
            STEP_PROGRAM: opcode = 8'h02;
            STEP_POLL:    begin opcode = 8'h05; has_address = 1'b0; end
            default:      opcode = 8'h03;
        endcase
        step_addr = step == STEP_JUMP ? JUMP_ADDR : flash_addr;
    end

    // sequencer
    state_t                   state;
    logic [GAP_WIDTH-1:0]     gap_count;
    logic [1:0]               addr_byte;
    logic [24:0]              remaining;
    logic [7:0]               byte_index;
    logic [31:0]              crc_final;
    logic [31:0]              crc_next;
    logic [TIMEOUT_WIDTH-1:0] poll_time;
    logic                     poll_over;
    logic [1:0]               fetched;

    crc32_step #(.BYTES(1)) crc_step (
        .crc_in      (~crc_final),
        .data        (rx_shift),
        .valid_bytes (1'b1),
        .crc_out     (crc_next)
    );

    // A fetch reads the word of the next byte and a store writes the word of the byte
    // just received. The request is set with the state and held until it is granted.
    // The index follows the byte index in every state but a store, without the state
    // decode in its enable, and a program data byte moves it on with the byte index.
    logic [7:0] next_byte;

    assign next_byte = byte_index + 8'd1;

    always_ff @(posedge clk)
        if (state != S_STORE)
            ctl_index <= state == S_DATA && step == STEP_PROGRAM ? next_byte[7:2] : byte_index[7:2];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= S_IDLE;
            step            <= STEP_END;
            command         <= '0;
            busy            <= 1'b0;
            last_command    <= '0;
            refused         <= 1'b0;
            jump_done       <= 1'b0;
            jump_pass       <= 1'b0;
            timeout         <= 1'b0;
            region_crc      <= '0;
            done_event      <= 1'b0;
            refused_event   <= 1'b0;
            jump_fail_event <= 1'b0;
            flash_csn       <= 1'b1;
            engine_start    <= 1'b0;
            engine_tx       <= '0;
            addr_byte       <= '0;
            remaining       <= '0;
            word            <= '0;
            fetched         <= '0;
            ctl_request     <= 1'b0;
            ctl_write       <= 1'b0;
        end else begin
            done_event      <= 1'b0;
            refused_event   <= 1'b0;
            jump_fail_event <= 1'b0;
            engine_start    <= 1'b0;

            // a new command is checked before anything else, and a refused one leaves the running command alone
            if (command_write) begin
                if (busy || !command_ok) begin
                    refused       <= 1'b1;
                    refused_event <= 1'b1;
                end else begin
                    busy         <= 1'b1;
                    command      <= command_code;
                    last_command <= command_code;
                    refused      <= 1'b0;
                    timeout      <= 1'b0;
                    jump_done    <= 1'b0;
                    jump_pass    <= 1'b0;
                    state        <= S_GAP;
                    case (command_code)
                        CODE_ERASE,
                        CODE_PROGRAM: step <= STEP_WREN;
                        CODE_READ:    step <= STEP_READ;
                        CODE_CRC:     step <= STEP_CRC;
                        default:      step <= STEP_JUMP;
                    endcase
                end
            end

            case (state)
                S_IDLE: ;

                S_GAP: begin
                    flash_csn <= 1'b1;
                    if (gap_count == GAP_WIDTH'(GAP_CYCLES - 1)) begin
                        flash_csn <= 1'b0;
                        state     <= S_SELECT;
                    end
                end

                S_SELECT: begin
                    engine_start <= 1'b1;
                    engine_tx    <= opcode;
                    remaining    <= step == STEP_CRC ? flash_length : 25'd256;
                    state        <= S_OPCODE;
                end

                S_OPCODE: if (engine_done) begin
                    if (has_address) begin
                        engine_start <= 1'b1;
                        engine_tx    <= step_addr[23:16];
                        addr_byte    <= 2'd1;
                        state        <= S_ADDRESS;
                    end else if (step == STEP_POLL) begin
                        engine_start <= 1'b1;
                        engine_tx    <= 8'h00;
                        state        <= S_DATA;
                    end else begin
                        state <= S_DESELECT;
                    end
                end

                S_ADDRESS: if (engine_done) begin
                    addr_byte <= addr_byte + 2'd1;
                    if (addr_byte != 2'd3) begin
                        engine_start <= 1'b1;
                        engine_tx    <= addr_byte == 2'd1 ? step_addr[15:8] : step_addr[7:0];
                    end else if (step == STEP_ERASE || remaining == '0) begin
                        state <= S_DESELECT;
                    end else if (step == STEP_PROGRAM) begin
                        fetched     <= '0;
                        ctl_request <= 1'b1;
                        ctl_write   <= 1'b0;
                        state       <= S_FETCH;
                    end else begin
                        engine_start <= 1'b1;
                        engine_tx    <= 8'h00;
                        state        <= S_DATA;
                    end
                end

                // program data, one page word read per byte and taken two cycles after the read
                S_FETCH: begin
                    if (ctl_grant)
                        ctl_request <= 1'b0;
                    if (ctl_grant || fetched != 2'd0)
                        fetched <= fetched + 2'd1;
                    if (fetched == 2'd2) begin
                        engine_start <= 1'b1;
                        engine_tx    <= page_rdata[8*byte_index[1:0] +: 8];
                        state        <= S_DATA;
                    end
                end

                S_DATA: if (engine_done) begin
                    if (step == STEP_POLL) begin
                        if (!rx_shift[0]) begin
                            state <= S_DESELECT;
                        end else if (poll_over) begin
                            timeout <= 1'b1;
                            state   <= S_DESELECT;
                        end else begin
                            engine_start <= 1'b1;
                            engine_tx    <= 8'h00;
                        end
                    end else begin
                        remaining  <= remaining - 25'd1;
                        word       <= {rx_shift, word[31:8]};
                        if (step == STEP_READ && byte_index[1:0] == 2'd3) begin
                            ctl_request <= 1'b1;
                            ctl_write   <= 1'b1;
                            state       <= S_STORE;
                        end else if (remaining == 25'd1) begin
                            state <= S_DESELECT;
                        end else if (step == STEP_PROGRAM) begin
                            fetched     <= '0;
                            ctl_request <= 1'b1;
                            ctl_write   <= 1'b0;
                            state       <= S_FETCH;
                        end else begin
                            engine_start <= 1'b1;
                            engine_tx    <= 8'h00;
                        end
                    end
                end

                S_STORE: if (ctl_grant) begin
                    ctl_request <= 1'b0;
                    if (remaining == '0) begin
                        state <= S_DESELECT;
                    end else begin
                        engine_start <= 1'b1;
                        engine_tx    <= 8'h00;
                        state        <= S_DATA;
                    end
                end

                S_DESELECT: begin
                    flash_csn <= 1'b1;
                    if (step == STEP_CRC)
                        region_crc <= crc_final;
                    if (step == STEP_JUMP) begin
                        jump_done       <= 1'b1;
                        jump_pass       <= crc_final == jump_crc;
                        jump_fail_event <= crc_final != jump_crc;
                    end
                    step <= next_step;
                    if (next_step == STEP_END) begin
                        busy       <= 1'b0;
                        done_event <= 1'b1;
                        state      <= S_IDLE;
                    end else begin
                        state <= S_GAP;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // The gap counter, byte index, poll timer and CRC have no reset, because each is
    // cleared before it is read, so the clears can use the flip-flops' own reset. The
    // CRC is kept with its final inversion applied.
    logic data_byte;

    assign data_byte = state == S_DATA && engine_done && step != STEP_POLL;

    // The timeout compare is registered, a cycle late against a limit of seconds.
    always_ff @(posedge clk)
        poll_over <= poll_time == TIMEOUT_WIDTH'(TIMEOUT_CYCLES);

    // the gap counter is cleared while idle, which keeps the command check out of its cone
    always_ff @(posedge clk) begin
        if (state == S_IDLE)
            gap_count <= '0;
        if (state == S_GAP)
            gap_count <= gap_count + 1'b1;
        if (state == S_DESELECT)
            gap_count <= '0;

        if (step == STEP_POLL && poll_time != TIMEOUT_WIDTH'(TIMEOUT_CYCLES))
            poll_time <= poll_time + 1'b1;

        if (state == S_SELECT) begin
            byte_index <= '0;
            poll_time  <= '0;
            crc_final  <= '0;
        end

        if (data_byte) begin
            byte_index <= next_byte;
            crc_final  <= ~crc_next;
        end
    end

endmodule
