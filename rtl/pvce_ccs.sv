// -----------------------------------------------------------------------------
// pvce_ccs.sv    readback compare and residual count
// -----------------------------------------------------------------------------

module pvce_ccs #(
    parameter int LINES = 2,
    localparam int SW = (LINES > 1) ? $clog2(LINES) : 1
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          link_up,
    input  logic [9:0]    cfg_budget,

    // readback beats
    input  logic          rd_valid,
    output logic          rd_ready,
    input  logic [63:0]   rd_data,

    // target beats with predecoded pointers
    input  logic          cmp_valid,
    output logic          cmp_pop,
    input  logic [63:0]   cmp_target,
    input  logic [SW-1:0] cmp_slot,
    input  logic [3:0]    cmp_beat,
    input  logic [7:0]    cmp_hit,
    input  logic [47:0]   cmp_pos,

    // residual store write (cycle 2)
    output logic          residual_write,
    output logic [SW-1:0] residual_slot,
    output logic [3:0]    residual_beat,
    output logic [63:0]   residual_data,

    // end of verify (cycle 4)
    output logic          verify_done,
    output logic [SW-1:0] verify_slot,
    output logic [9:0]    verify_count,
    output logic          verify_in_budget,

    // spare cells of the last verify
    output logic [7:0]    spare_value,
    output logic [7:0]    spare_diff,
    output logic [7:0]    spare_target,

    // held from cycle 5 until the next verify ends
    output logic [79:0]   syndromes
);

    logic flush;

    assign flush = ~link_up;

    // ------------------------------------------------------------------------
    // Cycle 0: pop a readback beat with its target
    // ------------------------------------------------------------------------

    logic          s1_valid;
    logic          s1_first;
    logic          s1_last;
    logic [SW-1:0] s1_slot;
    logic [3:0]    s1_beat;
    logic [63:0]   s1_read;
    logic [63:0]   s1_target;
    logic [7:0]    s1_hit;
    logic [47:0]   s1_pos;
    logic [7:0]    spare_cells;

    assign rd_ready = link_up & cmp_valid;
    assign cmp_pop  = rd_valid & rd_ready;

    // Only the valid bit follows the pop, so the wide stage loads every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= cmp_pop;
        end
    end

    always_ff @(posedge clk) begin
        s1_first  <= (cmp_beat == 4'd0);
        s1_last   <= (cmp_beat == 4'd9);
        s1_slot   <= cmp_slot;
        s1_beat   <= cmp_beat;
        s1_hit    <= cmp_hit;
        s1_pos    <= cmp_pos;
        s1_read   <= rd_data;
        s1_target <= cmp_target;
        if (cmp_pop & (cmp_beat == 4'd0)) begin
            spare_cells <= rd_data[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 1: substitution and compare
    // ------------------------------------------------------------------------

    logic [63:0] replaced;
    logic [63:0] substitute;
    logic [63:0] code_mask;
    logic [63:0] diff;
    logic [7:0]  hit_diff;
    logic [7:0]  hit_target;

    logic [63:0][7:0] select;

    always_comb begin
        for (int j = 0; j < 64; j++) begin
            for (int k = 0; k < 8; k++) begin
                select[j][k] = s1_hit[k] & (s1_pos[6*k +: 6] == 6'(j));
            end
            replaced[j]   = |select[j];
            substitute[j] = |(select[j] & spare_cells);
        end
    end

    always_comb begin
        case (s1_beat)
            4'd0:    code_mask = 64'hFFFF_FFFF_FFFF_FF00;
            4'd9:    code_mask = 64'h0000_0000_00FF_FFFF;
            default: code_mask = 64'hFFFF_FFFF_FFFF_FFFF;
        endcase
    end

    assign diff = (((s1_read & ~replaced) | substitute) ^ s1_target) & code_mask;

    // Spare cells against the target of the code bit they replace.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            hit_target[k] = s1_hit[k] & s1_target[s1_pos[6*k +: 6]];
            hit_diff[k]   = s1_hit[k] & (s1_target[s1_pos[6*k +: 6]] ^ spare_cells[k]);
        end
    end

    logic          s2_valid;
    logic          s2_first;
    logic          s2_last;
    logic [SW-1:0] s2_slot;
    logic [3:0]    s2_beat;
    logic [63:0]   s2_diff;
    logic [7:0]    spare_diff_sum;
    logic [7:0]    spare_target_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_last  <= 1'b0;
            s2_slot  <= '0;
            s2_beat  <= '0;
        end else begin
            s2_valid <= s1_valid & ~flush;
            s2_first <= s1_first;
            s2_last  <= s1_last;
            s2_slot  <= s1_slot;
            s2_beat  <= s1_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2_diff          <= diff;
            spare_diff_sum   <= (s1_first ? 8'h00 : spare_diff_sum) | hit_diff;
            spare_target_sum <= (s1_first ? 8'h00 : spare_target_sum) | hit_target;
        end
        if (s1_valid & s1_last) begin
            spare_value  <= spare_cells;
            spare_diff   <= (s1_first ? 8'h00 : spare_diff_sum) | hit_diff;
            spare_target <= (s1_first ? 8'h00 : spare_target_sum) | hit_target;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 2: popcounts, residual store, syndrome weights
    // ------------------------------------------------------------------------

    assign residual_write = s2_valid;
    assign residual_slot  = s2_slot;
    assign residual_beat  = s2_beat;
    assign residual_data  = s2_diff;

    // adder tree, two bits at the leaves
    function automatic logic [4:0] popcount16(input logic [15:0] bits);
        logic [7:0][1:0] pairs;
        logic [3:0][2:0] nibbles;
        logic [1:0][3:0] bytes;
        for (int i = 0; i < 8; i++) begin
            pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i + 1]);
        end
        for (int i = 0; i < 4; i++) begin
            nibbles[i] = 3'(pairs[2*i]) + 3'(pairs[2*i + 1]);
        end
        for (int i = 0; i < 2; i++) begin
            bytes[i] = 4'(nibbles[2*i]) + 4'(nibbles[2*i + 1]);
        end
        return 5'(bytes[0]) + 5'(bytes[1]);
    endfunction

    logic          s3_valid;
    logic          s3_first;
    logic          s3_last;
    logic [SW-1:0] s3_slot;
    logic [3:0][4:0] s3_quarter;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_last  <= 1'b0;
            s3_slot  <= '0;
        end else begin
            s3_valid <= s2_valid & ~flush;
            s3_first <= s2_first;
            s3_last  <= s2_last;
            s3_slot  <= s2_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            for (int q = 0; q < 4; q++) begin
                s3_quarter[q] <= popcount16(s2_diff[16*q +: 16]);
            end
        end
    end

    // The target is a code word, so the syndromes of the difference equal
    // those of the substituted readback and the readback need not be kept.
    pvce_syndrome u_syndrome (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .in_valid  (s2_valid),
        .in_first  (s2_first),
        .in_last   (s2_last),
        .in_bits   (s2_diff),
        .syndromes (syndromes)
    );

    // ------------------------------------------------------------------------
    // Cycle 3: residual count
    // ------------------------------------------------------------------------

    logic          s4_valid;
    logic          s4_last;
    logic [SW-1:0] s4_slot;
    logic [9:0]    count;
    logic [5:0]    half_count [2];
    logic [6:0]    beat_count;

    assign half_count[0] = 6'(s3_quarter[0]) + 6'(s3_quarter[1]);
    assign half_count[1] = 6'(s3_quarter[2]) + 6'(s3_quarter[3]);
    assign beat_count    = 7'(half_count[0]) + 7'(half_count[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_last  <= 1'b0;
            s4_slot  <= '0;
            count    <= '0;
        end else begin
            s4_valid <= s3_valid & ~flush;
            s4_last  <= s3_last;
            s4_slot  <= s3_slot;
            if (s3_valid) begin
                count <= (s3_first ? 10'd0 : count) + 10'(beat_count);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 4: end of verify
    // ------------------------------------------------------------------------

    assign verify_done      = s4_valid & s4_last & link_up;
    assign verify_slot      = s4_slot;
    assign verify_count     = count;
    assign verify_in_budget = (count <= cfg_budget);

endmodule
