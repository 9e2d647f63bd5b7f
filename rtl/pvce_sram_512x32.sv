// -----------------------------------------------------------------------------
// pvce_sram_512x32.sv    512 x 32 two-port SRAM with registered reads
// -----------------------------------------------------------------------------

module pvce_sram_512x32 (
    input  logic        clk,

    // port 0, read and write
    input  logic        p0_en,
    input  logic        p0_write,
    input  logic [8:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,

    // port 1, read
    input  logic        p1_en,
    input  logic [8:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    logic [31:0] p0_dout;
    logic [31:0] p1_dout;
    logic        p0_read_q;
    logic        p1_read_q;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_write),
        .wmask0 (4'hf),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_dout),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (p1_dout)
    );

    // Read data arrives after the falling edge, so it is registered at the
    // macro edge with no logic in front and used in the next cycle.
    always_ff @(posedge clk) begin
        p0_read_q <= p0_en & ~p0_write;
        p1_read_q <= p1_en;
    end

    always_ff @(posedge clk) begin
        if (p0_read_q) begin
            p0_rdata <= p0_dout;
        end
        if (p1_read_q) begin
            p1_rdata <= p1_dout;
        end
    end

endmodule
