// -----------------------------------------------------------------------------
// pvce_sync.sv    two-stage bit synchronizer
// -----------------------------------------------------------------------------

module pvce_sync #(
    parameter int          WIDTH     = 1,
    parameter logic [63:0] RESET_VAL = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] meta;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= RESET_VAL[WIDTH-1:0];
            q    <= RESET_VAL[WIDTH-1:0];
        end else begin
            meta <= d;
            q    <= meta;
        end
    end

endmodule
