module topsail_ulc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        remote_sync,
    input  logic        remote0_valid,
    input  logic [13:0] remote0_i,
    input  logic [13:0] remote0_q,
    input  logic        remote1_valid,
    input  logic [13:0] remote1_i,
    input  logic [13:0] remote1_q,
    input  logic        remote2_valid,
    input  logic [13:0] remote2_i,
    input  logic [13:0] remote2_q,
    input  logic        remote3_valid,
    input  logic [13:0] remote3_i,
    input  logic [13:0] remote3_q,
    output logic        sector0_valid,
    output logic        sector0_first,
    output logic [15:0] sector0_i,
    output logic [15:0] sector0_q,
    output logic [3:0]  sector0_exponent,
    output logic        sector1_valid,
    output logic        sector1_first,
    output logic [15:0] sector1_i,
    output logic [15:0] sector1_q,
    output logic [3:0]  sector1_exponent,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic [7:0] count;

    assign sector0_i = '0;
    assign sector0_q = '0;
    assign sector0_exponent = '0;
    assign sector1_i = '0;
    assign sector1_q = '0;
    assign sector1_exponent = '0;
    assign apb_prdata = '0;
    assign scan_out = 'x;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sector0_valid <= 1'b0;
            sector0_first <= 1'b0;
            sector1_valid <= 1'b0;
            sector1_first <= 1'b0;
        end else begin
            sector0_valid <= count[6];
            sector0_first <= count[6:0] == 7'd64;
            sector1_valid <= count[6];
            sector1_first <= count[6:0] == 7'd64;
        end
    end

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= apb_psel && apb_penable && !apb_pready;
            apb_pslverr <= apb_paddr[11];
        end
    end

endmodule
