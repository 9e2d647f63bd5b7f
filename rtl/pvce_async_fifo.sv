// -----------------------------------------------------------------------------
// pvce_async_fifo.sv    dual-clock FIFO with Gray pointers
// -----------------------------------------------------------------------------

module pvce_async_fifo #(
    parameter int WIDTH      = 64,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             scan_en,

    // write side
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_clear,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,
    output logic [DEPTH_LOG2:0] wr_level,

    // read side
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_clear,
    input  logic             rd_flush,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data,
    output logic [DEPTH_LOG2:0] rd_level
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [DEPTH_LOG2:0] wr_bin;
    logic [DEPTH_LOG2:0] wr_gray;
    logic [DEPTH_LOG2:0] wr_bin_next;
    logic [DEPTH_LOG2:0] rd_bin;
    logic [DEPTH_LOG2:0] rd_gray;
    logic [DEPTH_LOG2:0] rd_bin_next;
    logic [DEPTH_LOG2:0] rd_gray_at_wr;
    logic [DEPTH_LOG2:0] wr_gray_at_rd;
    logic [DEPTH_LOG2:0] rd_bin_at_wr;
    logic [DEPTH_LOG2:0] wr_bin_at_rd;
    logic                push;
    logic                pop;

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] bin);
        return bin ^ (bin >> 1);
    endfunction

    function automatic logic [DEPTH_LOG2:0] to_bin(input logic [DEPTH_LOG2:0] gray);
        logic [DEPTH_LOG2:0] bin;
        bin[DEPTH_LOG2] = gray[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
            bin[i] = bin[i + 1] ^ gray[i];
        end
        return bin;
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    pvce_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_at_wr)
    );

    assign rd_bin_at_wr = to_bin(rd_gray_at_wr);
    assign wr_level     = wr_bin - rd_bin_at_wr;
    assign wr_ready     = (wr_level != DEPTH[DEPTH_LOG2:0]) & ~wr_clear;
    assign push         = wr_valid & wr_ready;
    assign wr_bin_next  = wr_bin + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_clear) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (push) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= to_gray(wr_bin_next);
        end
    end

    // storage words, each behind its own clock gate
    logic [WIDTH-1:0] words [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic word_clk;
        logic word_write;

        assign word_write = push & (wr_bin[DEPTH_LOG2-1:0] == i[DEPTH_LOG2-1:0]);

        pvce_clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (word_write),
            .test_enable (scan_en),
            .gclk        (word_clk)
        );

        logic [WIDTH-1:0] word;

        always_ff @(posedge word_clk) begin
            word <= wr_data;
        end

        assign words[i] = word;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    pvce_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_at_rd)
    );

    assign wr_bin_at_rd = to_bin(wr_gray_at_rd);
    assign rd_level     = wr_bin_at_rd - rd_bin;
    assign rd_valid     = (rd_level != '0) & ~rd_clear & ~rd_flush;
    assign pop          = rd_valid & rd_ready;
    assign rd_bin_next  = rd_bin + 1'b1;
    assign rd_data      = words[rd_bin[DEPTH_LOG2-1:0]];

    // A flush drops every visible word by moving the read pointer up to the
    // synchronized write pointer, so neither side's pointer ever goes back.
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else if (rd_clear) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else if (rd_flush) begin
            rd_bin  <= wr_bin_at_rd;
            rd_gray <= wr_gray_at_rd;
        end else if (pop) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= to_gray(rd_bin_next);
        end
    end

endmodule
