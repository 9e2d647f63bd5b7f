// -----------------------------------------------------------------------------
// pvce_reset_sync.sv    reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module pvce_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic meta;
    logic held;

    // asynchronous assert, two-stage release
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // In scan mode the pin drives the tree, so shifting never clears a chain.
    assign rst_out_n = scan_mode ? rst_in_n : held;

endmodule
