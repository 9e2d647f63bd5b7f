// -----------------------------------------------------------------------------
// pvce_bch_encoder.sv    64-bit parallel BCH parity encoder
// -----------------------------------------------------------------------------

module pvce_bch_encoder (
    input  logic        clk,
    input  logic        rst_n,

    // beats, beat 0 bit 0 is the highest degree
    input  logic        beat_valid,
    input  logic        beat_start,
    input  logic        beat_last,
    input  logic [63:0] beat_data,

    // parity bit m is the coefficient of x^(79-m)
    output logic        parity_valid,
    output logic [79:0] parity
);

    // g(x) without its x^80 term
    localparam logic [79:0] GENERATOR = 80'hF0F2_2579_AB84_0012_8CE5;

    // ------------------------------------------------------------------------
    // XOR matrix
    // ------------------------------------------------------------------------

    // Mask of the inputs {beat_data, remainder} that feed remainder bit j after
    // one beat. Remainder bit i moves to x^(i+64) mod g, and data bit k enters
    // as x^(143-k) mod g.
    function automatic logic [143:0] row_mask(input logic [6:0] j);
        logic [143:0] mask;
        logic [79:0]  power;
        mask  = '0;
        power = 80'd1;
        for (int n = 0; n < 144; n++) begin
            if (n >= 64) begin
                mask[n - 64] = power[j];
            end
            if (n >= 80) begin
                mask[223 - n] = power[j];
            end
            power = {power[78:0], 1'b0} ^ (power[79] ? GENERATOR : 80'd0);
        end
        return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Remainder update
    // ------------------------------------------------------------------------

    logic [79:0]  remainder;
    logic [79:0]  remainder_in;
    logic [79:0]  remainder_next;
    logic [143:0] terms;

    assign remainder_in = beat_start ? 80'd0 : remainder;
    assign terms        = {beat_data, remainder_in};

    for (genvar j = 0; j < 80; j++) begin : g_row
        localparam logic [143:0] MASK = row_mask(7'(j));
        assign remainder_next[j] = ^(terms & MASK);
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            remainder <= remainder_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_valid <= 1'b0;
        end else begin
            parity_valid <= beat_valid & beat_last;
        end
    end

    // highest degree first
    for (genvar m = 0; m < 80; m++) begin : g_parity
        assign parity[m] = remainder[79 - m];
    end

endmodule
