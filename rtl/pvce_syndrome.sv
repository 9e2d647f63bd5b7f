// -----------------------------------------------------------------------------
// pvce_syndrome.sv    streaming odd syndromes of a row readback
// -----------------------------------------------------------------------------

module pvce_syndrome (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [63:0] in_bits,

    output logic [79:0] syndromes
);

    // ------------------------------------------------------------------------
    // GF(2^10) constants, p(x) = x^10 + x^3 + 1
    // ------------------------------------------------------------------------

    function automatic logic [9:0] times_alpha(input logic [9:0] value);
        return {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
    endfunction

    function automatic logic [9:0] alpha_power(input int exponent);
        logic [9:0] value;
        value = 10'h001;
        for (int i = 0; i < exponent % 1023; i++) begin
            value = times_alpha(value);
        end
        return value;
    endfunction

    // Column t holds alpha^(j * (63 - t)), the weight of row beat bit t.
    function automatic logic [9:0][63:0] beat_matrix(input int j);
        logic [9:0][63:0] matrix;
        logic [9:0]       weight;
        weight = 10'h001;
        for (int t = 63; t >= 0; t--) begin
            for (int b = 0; b < 10; b++) begin
                matrix[b][t] = weight[b];
            end
            for (int n = 0; n < j; n++) begin
                weight = times_alpha(weight);
            end
        end
        return matrix;
    endfunction

    // multiply by the constant alpha^exponent
    function automatic logic [9:0][9:0] scale_matrix(input int exponent);
        logic [9:0][9:0] matrix;
        logic [9:0]      column;
        column = alpha_power(exponent);
        for (int i = 0; i < 10; i++) begin
            for (int b = 0; b < 10; b++) begin
                matrix[b][i] = column[b];
            end
            column = times_alpha(column);
        end
        return matrix;
    endfunction

    // ------------------------------------------------------------------------
    // Per syndrome S_j, j = 2n + 1
    // ------------------------------------------------------------------------

    logic a_valid;
    logic a_first;
    logic a_last;
    logic b_valid;
    logic b_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_first <= 1'b0;
            a_last  <= 1'b0;
            b_valid <= 1'b0;
            b_last  <= 1'b0;
        end else begin
            a_valid <= in_valid & ~flush;
            a_first <= in_first;
            a_last  <= in_last;
            b_valid <= a_valid & ~flush;
            b_last  <= a_last;
        end
    end

    for (genvar n = 0; n < 8; n++) begin : g_syndrome
        localparam int J = 2 * n + 1;

        // The row is read as 640 cells, cell c at degree 639 - c, so the sum
        // carries x^40 from the unused cells and is scaled back at the end.
        localparam logic [9:0][63:0] BEAT    = beat_matrix(J);
        localparam logic [9:0][9:0]  HORNER  = scale_matrix(64 * J);
        localparam logic [9:0][9:0]  UNSHIFT = scale_matrix(1023 - (40 * J) % 1023);

        logic [9:0] contribution;
        logic [9:0] partial;
        logic [9:0] shifted;
        logic [9:0] unshifted;

        always_comb begin
            for (int b = 0; b < 10; b++) begin
                shifted[b]   = ^(partial & HORNER[b]);
                unshifted[b] = ^(partial & UNSHIFT[b]);
            end
        end

        // beat weights
        always_ff @(posedge clk) begin
            if (in_valid) begin
                for (int b = 0; b < 10; b++) begin
                    contribution[b] <= ^(in_bits & BEAT[b]);
                end
            end
        end

        // Horner step per beat
        always_ff @(posedge clk) begin
            if (a_valid) begin
                partial <= (a_first ? 10'h000 : shifted) ^ contribution;
            end
        end

        // final scaling
        always_ff @(posedge clk) begin
            if (b_valid & b_last) begin
                syndromes[10*n +: 10] <= unshifted;
            end
        end
    end

endmodule
