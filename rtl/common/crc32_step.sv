module crc32_step #(
    parameter int BYTES = 4
) (
    input  logic [31:0]        crc_in,
    input  logic [8*BYTES-1:0] data,
    input  logic [BYTES-1:0]   valid_bytes,
    output logic [31:0]        crc_out
);

    // valid_bytes is a mask of low bytes; the bytes are consumed from byte 0 upward
    always_comb begin
        logic [31:0] crc;
        crc = crc_in;
        for (int b = 0; b < BYTES; b++) begin
            if (valid_bytes[b]) begin
                for (int i = 0; i < 8; i++) begin
                    if (crc[0] ^ data[8*b+i])
                        crc = (crc >> 1) ^ 32'hEDB88320;
                    else
                        crc = crc >> 1;
                end
            end
        end
        crc_out = crc;
    end

endmodule
