module ulc_polyphase_sum #(
    parameter int TAPS = 6
) (
    input  logic                  clk,
    input  logic [TAPS-1:0][13:0] sample,
    input  logic [TAPS-1:0][11:0] coefficient,
    output logic [15:0]           upper,
    output logic                  lower_carry
);

    localparam int WIDTH = 30;
    localparam int ROWS = 12 * TAPS;
    localparam int VECTORS = ROWS + 1;
    localparam int FIRST_LEVELS = 5;

    // modified Baugh-Wooley: each product has 2^11 + 2^13 - 2^25 added, and v = round(acc, 14) adds 2^13
    localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(TAPS * (2 ** 11 + 2 ** 13 - 2 ** 25) + 2 ** 13);

    typedef logic [VECTORS-1:0][WIDTH-1:0] vector_set;
    typedef logic [1:0][VECTORS-1:0][WIDTH-1:0] mask_set;

    function automatic int count_after(int levels);
        int count;
        count = VECTORS;
        for (int l = 0; l < levels; l++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int levels_to_two();
        int count;
        int levels;
        count = VECTORS;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels++;
        end
        return levels;
    endfunction

    // which bits of each vector vary with the data (index 0) and the value of the others (index 1)
    function automatic mask_set masks_after(int levels);
        mask_set state;
        mask_set next;
        int count;
        int groups;
        int variables;
        int ones;
        state = '0;
        for (int row = 0; row < ROWS; row++) begin
            state[0][row] = WIDTH'(14'h3FFF) << (row % 12);
        end
        state[1][ROWS] = CONSTANT;
        count = VECTORS;
        for (int l = 0; l < levels; l++) begin
            next = '0;
            groups = count / 3;
            for (int g = 0; g < groups; g++) begin
                for (int b = 0; b < WIDTH; b++) begin
                    variables = 0;
                    ones = 0;
                    for (int m = 3 * g; m < 3 * g + 3; m++) begin
                        if (state[0][m][b]) begin
                            variables++;
                        end else if (state[1][m][b]) begin
                            ones++;
                        end
                    end
                    if (variables > 0) begin
                        next[0][2*g][b] = 1'b1;
                    end else begin
                        next[1][2*g][b] = ones % 2 == 1;
                    end
                    if (b + 1 < WIDTH) begin
                        if (variables >= 2 || (variables == 1 && ones == 1)) begin
                            next[0][2*g+1][b+1] = 1'b1;
                        end else begin
                            next[1][2*g+1][b+1] = variables + ones >= 2;
                        end
                    end
                end
            end
            for (int p = 0; p < count - 3 * groups; p++) begin
                next[0][2*groups+p] = state[0][3*groups+p];
                next[1][2*groups+p] = state[1][3*groups+p];
            end
            state = next;
            count = count - groups;
        end
        return state;
    endfunction

    function automatic int ones_below(logic [WIDTH-1:0] mask, int bit_count);
        int total;
        total = 0;
        for (int b = 0; b < bit_count; b++) begin
            total += int'(mask[b]);
        end
        return total;
    endfunction

    function automatic int stored_before(vector_set variable_bits, int vector);
        int total;
        total = 0;
        for (int v = 0; v < vector; v++) begin
            total += ones_below(variable_bits[v], WIDTH);
        end
        return total;
    endfunction

    localparam int TOTAL_LEVELS = levels_to_two();
    localparam int FIRST_COUNT = count_after(FIRST_LEVELS);
    localparam mask_set FIRST_MASKS = masks_after(FIRST_LEVELS);
    localparam mask_set FINAL_MASKS = masks_after(TOTAL_LEVELS);
    localparam int FIRST_BITS = stored_before(FIRST_MASKS[0], FIRST_COUNT);
    localparam int FINAL_BITS = stored_before(FINAL_MASKS[0], 2);

    // partial products
    logic [VECTORS-1:0][WIDTH-1:0] rows;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        for (genvar j = 0; j < 11; j++) begin : g_row
            assign rows[12*k+j] = WIDTH'({~(sample[k][13] & coefficient[k][j]), sample[k][12:0] & {13{coefficient[k][j]}}}) << j;
        end
        assign rows[12*k+11] = WIDTH'({sample[k][13] & coefficient[k][11], ~(sample[k][12:0] & {13{coefficient[k][11]}})}) << 11;
    end
    assign rows[ROWS] = CONSTANT;

    // 3:2 carry-save levels, registered after the first levels and after the last
    logic [FIRST_BITS-1:0]                  first_stored;
    logic [FINAL_BITS-1:0]                  final_stored;
    logic [FIRST_COUNT-1:0][WIDTH-1:0]      first_gathered;
    logic [1:0][WIDTH-1:0]                  final_gathered;

    for (genvar l = 0; l < TOTAL_LEVELS; l++) begin : g_level
        localparam int COUNT = count_after(l);
        localparam int GROUPS = COUNT / 3;
        logic [COUNT-1:0][WIDTH-1:0]        operand;
        logic [COUNT-GROUPS-1:0][WIDTH-1:0] result;

        if (l == 0) begin : g_rows
            assign operand = rows;
        end else if (l == FIRST_LEVELS) begin : g_stored
            assign operand = first_gathered;
        end else begin : g_direct
            assign operand = g_level[l-1].result;
        end

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-2:0] majority;

            assign a = operand[3*g];
            assign b = operand[3*g+1];
            assign c = operand[3*g+2];
            assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
            assign result[2*g] = a ^ b ^ c;
            assign result[2*g+1] = {majority, 1'b0};
        end

        for (genvar p = 2 * GROUPS; p < COUNT - GROUPS; p++) begin : g_pass
            assign result[p] = operand[p+GROUPS];
        end
    end

    // registers hold only the bits that vary, the others are rebuilt as constants
    logic [FIRST_BITS-1:0] first_next;
    logic [FINAL_BITS-1:0] final_next;

    for (genvar v = 0; v < FIRST_COUNT; v++) begin : g_first
        localparam int OFFSET = stored_before(FIRST_MASKS[0], v);

        for (genvar b = 0; b < WIDTH; b++) begin : g_bit
            if (FIRST_MASKS[0][v][b]) begin : g_stored
                localparam int INDEX = OFFSET + ones_below(FIRST_MASKS[0][v], b);
                assign first_next[INDEX] = g_level[FIRST_LEVELS-1].result[v][b];
                assign first_gathered[v][b] = first_stored[INDEX];
            end else begin : g_constant
                assign first_gathered[v][b] = FIRST_MASKS[1][v][b];
            end
        end
    end

    for (genvar v = 0; v < 2; v++) begin : g_final
        localparam int OFFSET = stored_before(FINAL_MASKS[0], v);

        for (genvar b = 0; b < WIDTH; b++) begin : g_bit
            if (FINAL_MASKS[0][v][b]) begin : g_stored
                localparam int INDEX = OFFSET + ones_below(FINAL_MASKS[0][v], b);
                assign final_next[INDEX] = g_level[TOTAL_LEVELS-1].result[v][b];
                assign final_gathered[v][b] = final_stored[INDEX];
            end else begin : g_constant
                assign final_gathered[v][b] = FINAL_MASKS[1][v][b];
            end
        end
    end

    always_ff @(posedge clk) begin
        first_stored <= first_next;
        final_stored <= final_next;
    end

    // upper half and the carry out of the lower half, added in the next stage
    logic lower_next;

    assign lower_next = 1'((15'(final_gathered[0][13:0]) + 15'(final_gathered[1][13:0])) >> 14);

    always_ff @(posedge clk) begin
        upper <= final_gathered[0][29:14] + final_gathered[1][29:14];
        lower_carry <= lower_next;
    end

endmodule
