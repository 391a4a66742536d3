module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    parameter NUM_WMASKS = 4;
    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 8;
    parameter RAM_DEPTH = 1 << ADDR_WIDTH;

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [NUM_WMASKS-1:0] wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [DATA_WIDTH-1:0] din0;
    output [DATA_WIDTH-1:0] dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [DATA_WIDTH-1:0] dout1;

    reg [DATA_WIDTH-1:0] memory [0:RAM_DEPTH-1];

    reg                  select0;
    reg                  write0;
    reg [NUM_WMASKS-1:0] mask0;
    reg [ADDR_WIDTH-1:0] address0;
    reg [DATA_WIDTH-1:0] data0;
    reg [DATA_WIDTH-1:0] dout0;

    reg                  select1;
    reg [ADDR_WIDTH-1:0] address1;
    reg [DATA_WIDTH-1:0] dout1;

    integer byte_index;

    // inputs registered on the rising edge
    always @(posedge clk0) begin
        select0 <= !csb0;
        write0 <= !web0;
        mask0 <= wmask0;
        address0 <= addr0;
        data0 <= din0;
    end

    always @(posedge clk1) begin
        select1 <= !csb1;
        address1 <= addr1;
    end

    // access after the falling edge; read data is unknown after a cycle without a read
    always @(negedge clk0) begin
        if (select0 && write0) begin
            for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
                if (mask0[byte_index]) begin
                    memory[address0][8*byte_index +: 8] <= data0[8*byte_index +: 8];
                end
            end
        end
        if (select0 && !write0) begin
            dout0 <= memory[address0];
        end else begin
            dout0 <= {DATA_WIDTH{1'bx}};
        end
    end

    always @(negedge clk1) begin
        if (select1) begin
            dout1 <= memory[address1];
        end else begin
            dout1 <= {DATA_WIDTH{1'bx}};
        end
    end

endmodule
