`timescale 1ns/1ps

// SPI NOR flash, 128 Mbit, mode 0, 3-byte addresses, with only the commands the card uses.
// It protects nothing itself, so every refusal seen in a test comes from the card.
module spi_flash_model #(
    parameter realtime T_OUT     = 8ns,
    parameter realtime T_PROGRAM = 40us,
    parameter realtime T_ERASE   = 150us
) (
    input  logic sck,
    input  logic csn,
    input  logic mosi,
    output logic miso
);

    localparam int SIZE = 1 << 24;

    logic [7:0] mem [SIZE];

    bit         wel;
    bit         wip;
    bit         stuck;
    bit         corrupt_next_program;
    int         programs;
    int         erases;
    int         selects;
    int         bad_framing;

    int         bit_count;
    logic [7:0] shift;
    logic [7:0] opcode;
    logic [23:0] address;
    logic [7:0] page_data [256];
    int         page_bytes;

    initial begin
        for (int i = 0; i < SIZE; i++)
            mem[i] = 8'hFF;
        miso = 1'b0;
    end

    always @(negedge csn) begin
        bit_count  = 0;
        page_bytes = 0;
        selects++;
    end

    always @(posedge sck) begin
        if (!csn) begin
            shift = {shift[6:0], mosi};
            bit_count++;
            if (bit_count % 8 == 0)
                take_byte(bit_count / 8 - 1, shift);
        end
    end

    task automatic take_byte(input int index, input logic [7:0] value);
        if (index == 0)
            opcode = value;
        else if (index <= 3)
            address = {address[15:0], value};
        else if (opcode == 8'h02 && !wip) begin
            page_data[page_bytes % 256] = value;
            page_bytes++;
        end
    endtask

    // data out on the falling edge, valid T_OUT later
    always @(negedge sck) begin
        if (!csn) begin
            logic out;
            out = 1'b0;
            if (opcode == 8'h05 && bit_count >= 8)
                out = status()[7 - (bit_count - 8) % 8];
            else if (opcode == 8'h03 && !wip && bit_count >= 32)
                out = mem[24'(address + 24'((bit_count - 32) / 8))][7 - (bit_count - 32) % 8];
            fork
                begin
                    #(T_OUT);
                    miso = out;
                end
            join_none
        end
    end

    function automatic logic [7:0] status();
        return {6'd0, wel, wip};
    endfunction

    // commands take effect when chip select rises
    always @(posedge csn) begin
        if (bit_count % 8 != 0 && bit_count > 0)
            bad_framing++;
        else if (!wip) begin
            case (opcode)
                8'h06: if (bit_count == 8) wel = 1'b1;
                8'h04: if (bit_count == 8) wel = 1'b0;
                8'h02: if (wel && bit_count >= 40) begin
                    int count;
                    count = page_bytes > 256 ? 256 : page_bytes;
                    if (corrupt_next_program) begin
                        page_data[17] ^= 8'h10;
                        corrupt_next_program = 1'b0;
                    end
                    for (int i = 0; i < count; i++)
                        mem[{address[23:8], 8'(address[7:0] + 8'(i))}] &= page_data[(page_bytes - count + i) % 256];
                    programs++;
                    wel = 1'b0;
                    busy_for(T_PROGRAM);
                end
                8'hD8: if (wel && bit_count == 32) begin
                    for (int i = 0; i < 65536; i++)
                        mem[{address[23:16], 16'(i)}] = 8'hFF;
                    erases++;
                    wel = 1'b0;
                    busy_for(T_ERASE);
                end
                default: ;
            endcase
        end
    end

    task automatic busy_for(input realtime duration);
        wip = 1'b1;
        fork
            begin
                #(duration);
                while (stuck)
                    #1us;
                wip = 1'b0;
            end
        join_none
    endtask

endmodule
