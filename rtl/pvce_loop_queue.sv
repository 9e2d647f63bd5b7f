// -----------------------------------------------------------------------------
// pvce_loop_queue.sv    small shift-register FIFO with flush
// -----------------------------------------------------------------------------

module pvce_loop_queue #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 2,
    localparam int LW = $clog2(DEPTH + 1)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             flush,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,

    output logic             valid,
    output logic [WIDTH-1:0] head,
    output logic [LW-1:0]    level
);

    // The head is always entry 0, so readers see a register and no mux.
    logic [WIDTH-1:0] entries [DEPTH];
    logic [LW-1:0]    fill;

    assign fill = pop ? level - 1'b1 : level;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
        end else if (flush) begin
            level <= '0;
        end else begin
            level <= fill + LW'(push);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push & (fill == LW'(i))) begin
                entries[i] <= push_data;
            end else if (pop & (i < DEPTH - 1)) begin
                entries[i] <= entries[(i < DEPTH - 1) ? i + 1 : i];
            end
        end
    end

    assign valid = (level != '0);
    assign head  = entries[0];

endmodule
