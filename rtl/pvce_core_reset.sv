// -----------------------------------------------------------------------------
// pvce_core_reset.sv    core reset synchronizer and region release
// -----------------------------------------------------------------------------

module pvce_core_reset (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       scan_mode,
    output logic [3:0] region_rst_n
);

    logic sync_meta;
    logic sync_q;

    // synchronizer, the only flops the pin reaches
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sync_meta <= 1'b0;
            sync_q    <= 1'b0;
        end else begin
            sync_meta <= 1'b1;
            sync_q    <= sync_meta;
        end
    end

    // region release registers
    for (genvar i = 0; i < 4; i++) begin : g_region
        logic region_q;

        // The four registers are alike, so keep stops synthesis from merging
        // them into one and losing the separate release tree per region.
        (* keep *)
        always_ff @(posedge core_clk or negedge sync_q) begin
            if (!sync_q) begin
                region_q <= 1'b0;
            end else begin
                region_q <= sync_q;
            end
        end

        // In scan mode the pin drives the region, so shifting never clears a chain.
        assign region_rst_n[i] = scan_mode ? core_rst_n : region_q;
    end

endmodule
