// -----------------------------------------------------------------------------
// pvce_fail_log.sv    four-entry log of failed lines
// -----------------------------------------------------------------------------

module pvce_fail_log (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push_valid,
    input  logic [31:0] push_row,
    input  logic [79:0] push_syndromes,
    input  logic        pop,

    output logic        head_valid,
    output logic [31:0] head_row,
    output logic [79:0] head_syndromes,
    output logic        overflow
);

    logic [31:0] rows [4];
    logic [79:0] syndromes [4];
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [2:0]  count;
    logic        full;
    logic        take_pop;
    logic        take_push;

    assign full       = count[2];
    assign head_valid = count != 3'd0;
    assign take_pop   = pop & head_valid;

    // A pop in the same cycle frees the slot, so the push is kept.
    assign overflow   = push_valid & full & ~take_pop;
    assign take_push  = push_valid & ~overflow;

    // pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            if (take_push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (take_pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            if (take_push & ~take_pop) begin
                count <= count + 3'd1;
            end else if (take_pop & ~take_push) begin
                count <= count - 3'd1;
            end
        end
    end

    // entries
    always_ff @(posedge clk) begin
        if (take_push) begin
            rows[write_ptr]      <= push_row;
            syndromes[write_ptr] <= push_syndromes;
        end
    end

    assign head_row       = rows[read_ptr];
    assign head_syndromes = syndromes[read_ptr];

endmodule
