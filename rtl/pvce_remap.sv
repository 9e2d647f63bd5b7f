// -----------------------------------------------------------------------------
// pvce_remap.sv    spare pointer assignment for failing code bits
// -----------------------------------------------------------------------------

module pvce_remap #(
    parameter int LINES = 2,
    localparam int SW = (LINES > 1) ? $clog2(LINES) : 1
) (
    input  logic          clk,
    input  logic          rst_n,

    // start, accepted only while idle
    input  logic          start,
    input  logic [SW-1:0] start_slot,
    input  logic [8:0]    start_row,
    input  logic [87:0]   start_pointers,
    input  logic [7:0]    start_spare_value,
    input  logic [7:0]    start_spare_diff,
    input  logic [7:0]    start_spare_target,
    output logic          busy,

    // failing code bits of the slot being remapped
    input  logic [591:0]  residual,
    input  logic [5:0]    buffer,

    // target bit reads, always granted
    output logic          target_read,
    output logic          target_read_lb,
    output logic [8:0]    target_lb_addr,
    output logic [7:0]    target_ps_addr,
    input  logic [63:0]   lb_rd_data,
    input  logic [31:0]   ps_rd_data,

    // pointer table write and slot update
    output logic          remap_valid,
    output logic [8:0]    remap_row,
    output logic [95:0]   remap_data,
    output logic [SW-1:0] done_slot,
    output logic [87:0]   done_pointers,
    output logic [7:0]    done_spare_data,
    output logic [7:0]    done_spare_mask
);

    localparam logic [9:0] RETIRED = 10'd1023;

    logic [8:0]      row;
    logic [7:0]      valid;
    logic [7:0][9:0] index;
    logic [7:0]      fresh;
    logic [7:0]      fresh_target;
    logic [7:0]      old_value;
    logic [7:0]      old_diff;
    logic [7:0]      old_target;

    // ------------------------------------------------------------------------
    // Scan: one 64-bit chunk of code bits per load, one failing bit per cycle
    // ------------------------------------------------------------------------

    logic [3:0]  next_chunk;
    logic [3:0]  chunk;
    logic [63:0] work;
    logic [63:0] chunk_bits;
    logic [63:0] below;
    logic [63:0] lowest;
    logic [5:0]  lowest_index;
    logic        scanning;
    logic        found;

    assign chunk_bits = (next_chunk == 4'd9) ? {48'h0, residual[591:576]} : residual[64*next_chunk +: 64];

    // Bit j is the lowest failing bit when no failing bit lies below it.
    always_comb begin
        below = {work[62:0], 1'b0};
        for (int step = 1; step < 64; step = step * 2) begin
            below = below | (below << step);
        end
        lowest = work & ~below;
        for (int b = 0; b < 6; b++) begin
            logic [63:0] weight;
            for (int j = 0; j < 64; j++) begin
                weight[j] = j[b];
            end
            lowest_index[b] = |(lowest & weight);
        end
    end

    assign scanning = busy & (next_chunk != 4'd10);
    assign found    = busy & (work != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            next_chunk <= '0;
            chunk      <= '0;
            work       <= '0;
        end else if (start & ~busy) begin
            busy       <= 1'b1;
            next_chunk <= '0;
            work       <= '0;
        end else if (found) begin
            work <= work & below;
        end else if (scanning) begin
            work       <= chunk_bits;
            chunk      <= next_chunk;
            next_chunk <= next_chunk + 4'd1;
        end else if (remap_valid) begin
            busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Assign: the failing bit found last cycle gets the lowest free pointer
    // ------------------------------------------------------------------------

    logic       assign_valid;
    logic [9:0] failing;
    logic [7:0] replaces;
    logic [7:0] lowest_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assign_valid <= 1'b0;
            failing      <= '0;
        end else begin
            assign_valid <= found;
            failing      <= {chunk, lowest_index};
        end
    end

    always_comb begin
        lowest_free = '0;
        for (int k = 7; k >= 0; k--) begin
            replaces[k] = valid[k] & (index[k] == failing);
            if (~valid[k]) begin
                lowest_free = 8'(1 << k);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start & ~busy) begin
            done_slot <= start_slot;
            row       <= start_row;
            for (int k = 0; k < 8; k++) begin
                valid[k] <= start_pointers[11*k + 10];
                index[k] <= start_pointers[11*k +: 10];
            end
            fresh      <= '0;
            old_value  <= start_spare_value;
            old_diff   <= start_spare_diff;
            old_target <= start_spare_target;
        end else if (assign_valid) begin
            // A failing bit that a pointer already replaces retires that pointer.
            for (int k = 0; k < 8; k++) begin
                if (replaces[k]) begin
                    index[k] <= RETIRED;
                end
                if (lowest_free[k]) begin
                    valid[k] <= 1'b1;
                    index[k] <= failing;
                    fresh[k] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Target of each new pointer, from the line buffer or the parity store
    // ------------------------------------------------------------------------

    logic       read_1;
    logic       read_2;
    logic       read_lb_1;
    logic       read_lb_2;
    logic [5:0] read_bit_1;
    logic [5:0] read_bit_2;
    logic [7:0] read_pointer_1;
    logic [7:0] read_pointer_2;
    logic [6:0] parity_bit;
    logic       target_bit;

    assign parity_bit     = 7'(failing - 10'd512);
    assign target_read    = assign_valid;
    assign target_read_lb = (failing < 10'd512);
    assign target_lb_addr = {buffer, failing[8:6]};
    assign target_ps_addr = {buffer, 2'(parity_bit[6:5])};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_1 <= 1'b0;
            read_2 <= 1'b0;
        end else begin
            read_1 <= target_read;
            read_2 <= read_1;
        end
    end

    always_ff @(posedge clk) begin
        read_lb_1      <= target_read_lb;
        read_bit_1     <= target_read_lb ? failing[5:0] : {1'b0, parity_bit[4:0]};
        read_pointer_1 <= lowest_free;
        read_lb_2      <= read_lb_1;
        read_bit_2     <= read_bit_1;
        read_pointer_2 <= read_pointer_1;
    end

    assign target_bit = read_lb_2 ? lb_rd_data[read_bit_2] : ps_rd_data[read_bit_2[4:0]];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (read_2 & read_pointer_2[k]) begin
                fresh_target[k] <= target_bit;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic [7:0] substituting;

    // Registered end of the scan, once no found bit or target read is left.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remap_valid <= 1'b0;
        end else begin
            remap_valid <= busy & ~scanning & ~found & ~assign_valid & ~read_1 & ~read_2 & ~remap_valid;
        end
    end

    assign remap_row   = row;
    assign remap_data  = {8'h00, done_pointers};

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            done_pointers[11*k +: 11] = {valid[k], index[k]};
            substituting[k]           = valid[k] & (index[k] < 10'd592);
            done_spare_data[k]        = substituting[k] & (fresh[k] ? fresh_target[k] : old_target[k]);
            done_spare_mask[k]        = substituting[k] & (fresh[k] ? fresh_target[k] ^ old_value[k] : old_diff[k]);
        end
    end

endmodule
