module pred_tables (
    input  logic             clk_core,
    input  logic             rst_core,

    input  logic             cfg_we,
    input  logic [5:0]       cfg_addr,
    input  logic [63:0]      cfg_data,
    input  logic             load,
    input  logic [7:0]       empty_vec,
    output logic             loaded,
    output logic             empty_keep,
    output logic [6:0]       mask_total,

    // truth table, synchronous read of sixteen entries at a time
    input  logic [1:0][3:0]  read_high,
    output logic [1:0][15:0] read_bits,

    // projection mask from a field on, zero past field 63
    input  logic [6:0]       mask_field,
    output logic [4:0]       mask_window
);

    // a short increment as plain logic, because a carry chain costs more cells here
    function automatic logic [5:0] count_up(input logic [5:0] value);
        logic [5:0] result;
        logic       carry;
        carry = 1'b1;
        for (int i = 0; i < 6; i++) begin
            result[i] = value[i] ^ carry;
            carry     = carry && value[i];
        end
        return result;
    endfunction

    // Descriptor words 3 to 7 arrive one a cycle, twice as fast as the two 16-bit
    // ports can take them. The lower half of each word is written as it arrives and
    // the upper half waits here, with its word index, until the load sequence.
    logic [4:0][31:0] held;
    logic [4:0][2:0]  held_word;
    logic [2:0]       entry_word;
    logic             table_we;
    logic             direct;
    logic [5:0]       step;
    logic             busy;
    logic             shift;

    assign table_we   = cfg_we && cfg_addr[5:3] == 3'd0 && (cfg_addr[2] || cfg_addr[1:0] == 2'd3);
    assign entry_word = 3'(cfg_addr - 6'd3);
    assign shift      = table_we || (busy && step[0]);

    // The lower half of a word is written a cycle after it arrives, from registers, to
    // keep the descriptor decode away from the ram's address pins. Word 7 comes at least
    // 48 cycles before the open, so this write never meets the load sequence.
    logic [2:0]  direct_word;
    logic [31:0] direct_data;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            direct <= 1'b0;
        else
            direct <= table_we && !busy && !load;
    end

    always_ff @(posedge clk_core) begin
        direct_word <= entry_word;
        direct_data <= cfg_data[31:0];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk_core) begin
        if (table_we && load)
            $fatal(1, "pred_tables %m: truth table word written in the cycle of a task open");
    end
`endif

    // a plain shift chain, so no register needs a load multiplexer
    always_ff @(posedge clk_core) begin
        if (shift) begin
            held[4]      <= cfg_data[63:32];
            held_word[4] <= entry_word;
            for (int i = 0; i < 4; i++) begin
                held[i]      <= held[i + 1];
                held_word[i] <= held_word[i + 1];
            end
        end
    end

    // load sequence after task open, by step:
    //   1 to 9    upper halves into the ram on odd steps
    //   10 to 12  entry of the empty row
    //   16 to 33  mask words back out of the ram, a nibble a cycle into the lut rams
    //   36        loaded
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            busy   <= 1'b0;
            step   <= '0;
            loaded <= 1'b0;
        end else if (load) begin
            busy   <= 1'b1;
            step   <= '0;
            loaded <= 1'b0;
        end else if (busy) begin
            step <= count_up(step);
            if (step == 6'd36) begin
                busy   <= 1'b0;
                loaded <= 1'b1;
            end
        end
    end

    logic        write_en;
    logic        mask_read;
    logic [4:0]  address_a;
    logic [4:0]  address_b;
    logic [15:0] write_a;
    logic [15:0] write_b;

    assign write_en  = direct || (busy && step[0] && step[5:4] == 2'd0
                                  && !(step[3] && step[2:1] != 2'd0));
    assign mask_read = busy && step[5:4] == 2'd1;

    always_comb begin
        if (direct)
            address_a = {direct_word, 2'b00};
        else if (!busy)
            address_a = {1'b0, read_high[0]};
        else if (mask_read)
            address_a = {3'b100, step[3:2]};
        else if (write_en)
            address_a = {held_word[0], 2'b10};
        else
            address_a = {1'b0, empty_vec[7:4]};
    end

    always_comb begin
        if (direct)
            address_b = {direct_word, 2'b01};
        else if (!busy)
            address_b = {1'b0, read_high[1]};
        else
            address_b = {held_word[0], 2'b11};
    end

    assign write_a = busy ? held[0][15:0] : direct_data[15:0];
    assign write_b = busy ? held[0][31:16] : direct_data[31:16];

    (* ram_style = "block" *)
    logic [15:0] table_mem [32];

    always_ff @(posedge clk_core) begin
        if (write_en) begin
            table_mem[address_a] <= write_a;
            table_mem[address_b] <= write_b;
        end
        read_bits[0] <= table_mem[address_a];
        read_bits[1] <= table_mem[address_b];
    end

    // the ram output is registered once more, because it is slow
    logic [15:0] table_word;

    always_ff @(posedge clk_core) begin
        table_word <= read_bits[0];
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            empty_keep <= 1'b0;
        else if (busy && step == 6'd12)
            empty_keep <= table_word[empty_vec[3:0]];
    end

    // mask nibbles, two cycles behind their ram read
    logic [1:0][3:0] nibble_index;
    logic [1:0]      nibble_valid;
    logic [3:0]      nibble;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            nibble_index <= '0;
            nibble_valid <= '0;
        end else begin
            nibble_index <= {nibble_index[0], step[3:0]};
            nibble_valid <= {nibble_valid[0], mask_read};
        end
    end

    assign nibble = table_word[4 * nibble_index[1][1:0] +: 4];

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            mask_total <= '0;
        else if (load)
            mask_total <= '0;
        else if (nibble_valid[1])
            mask_total <= mask_total + 7'($countones(nibble));
    end

    // nibble k and nibble k + 1 sit at address k of two lut rams, so the read needs
    // no adder in front of its address
    logic [3:0] mask_low [16];
    logic [3:0] mask_high [16];

    always_ff @(posedge clk_core) begin
        if (nibble_valid[1]) begin
            mask_low[nibble_index[1]]         <= nibble;
            mask_high[nibble_index[1] - 4'd1] <= (nibble_index[1] == 4'd0) ? 4'd0 : nibble;
        end
    end

    logic [3:0] nibble_low;
    logic [3:0] nibble_high;
    logic [4:0] window;

    assign nibble_low  = mask_low[mask_field[5:2]];
    assign nibble_high = mask_high[mask_field[5:2]];
    assign window      = 5'({nibble_high, nibble_low} >> mask_field[1:0]);
    assign mask_window = mask_field[6] ? 5'd0 : window;

endmodule
