module ulc_sram_256x32 #(
    parameter ulc_bank_map::bit_map_t BIT_MAP = ulc_bank_map::IDENTITY,
    parameter int STORED_BITS = 32
) (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] macro_write_data;
    logic [31:0] macro_read_data;
    logic [31:0] unused_write_port_data;

    // data bit i is kept in macro bit BIT_MAP[i]; the macro bits left over are written 0
    always_comb begin
        macro_write_data = '0;
        for (int i = 0; i < STORED_BITS; i++) begin
            macro_write_data[BIT_MAP[i]] = write_data[i];
        end
    end

    // port 0 only writes, port 1 only reads
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (!write_enable),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (macro_write_data),
        .dout0  (unused_write_port_data),
        .clk1   (clk),
        .csb1   (!read_enable),
        .addr1  (read_address),
        .dout1  (macro_read_data)
    );

    // dout1 settles only after the falling edge, so it goes straight into flops at the pins
    always_ff @(posedge clk) begin
        read_data <= '0;
        for (int i = 0; i < STORED_BITS; i++) begin
            read_data[i] <= macro_read_data[BIT_MAP[i]];
        end
    end

endmodule
