// -----------------------------------------------------------------------------
// pvce_sim_models.sv    SRAM macro and clock gate models for simulation
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Two-port SRAM, OpenRAM port timing
// ---------------------------------------------------------------------------

// Inputs are registered on the rising edge, and the array is written and read
// on the falling edge, as in the kit's macro model. That model does not
// elaborate in Icarus Verilog 13 (the array is declared after its first use),
// so this one stands in for both simulators. An unknown enable, write enable,
// mask bit or address spoils the data it could touch instead of being
// ignored, so a reset fault cannot hide behind an idle port.
module pvce_sram_model #(
    parameter int ADDR_WIDTH = 9
) (
    input  logic                  clk0,
    input  logic                  csb0,
    input  logic                  web0,
    input  logic [3:0]            wmask0,
    input  logic [ADDR_WIDTH-1:0] addr0,
    input  logic [31:0]           din0,
    output logic [31:0]           dout0,
    input  logic                  clk1,
    input  logic                  csb1,
    input  logic [ADDR_WIDTH-1:0] addr1,
    output logic [31:0]           dout1
);

    localparam int DEPTH = 1 << ADDR_WIDTH;

    logic [31:0]           mem [DEPTH];
    logic                  csb0_q;
    logic                  web0_q;
    logic [3:0]            wmask0_q;
    logic [ADDR_WIDTH-1:0] addr0_q;
    logic [31:0]           din0_q;
    logic                  csb1_q;
    logic [ADDR_WIDTH-1:0] addr1_q;

    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
    end

    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
    end

    // port 0
    always @(negedge clk0) begin
        if (csb0_q === 1'b0 && web0_q === 1'b1) begin
            dout0 <= mem[addr0_q];
        end else if (csb0_q !== 1'b1) begin
            if (csb0_q === 1'b0 && web0_q === 1'b0 && ^addr0_q !== 1'bx) begin
                for (int b = 0; b < 4; b++) begin
                    if (wmask0_q[b] === 1'b1) begin
                        mem[addr0_q][8*b +: 8] = din0_q[8*b +: 8];
                    end else if (wmask0_q[b] !== 1'b0) begin
                        mem[addr0_q][8*b +: 8] = 8'bx;
                    end
                end
            end else begin
                dout0 <= 32'bx;
                if (web0_q !== 1'b1) begin
                    for (int i = 0; i < DEPTH; i++) begin
                        mem[i] = 32'bx;
                    end
                end
            end
        end
    end

    // port 1
    always @(negedge clk1) begin
        if (csb1_q === 1'b0) begin
            dout1 <= mem[addr1_q];
        end else if (csb1_q !== 1'b1) begin
            dout1 <= 32'bx;
        end
    end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    pvce_sram_model #(.ADDR_WIDTH(9)) u_array (.*);

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    pvce_sram_model #(.ADDR_WIDTH(8)) u_array (.*);

endmodule

// ---------------------------------------------------------------------------
// Clock gate
// ---------------------------------------------------------------------------

// Left out where the kit's own cell model is compiled (KIT_CLOCK_GATE). The
// kit's model is built on a UDP latch, which the Verilator build cannot use.
`ifndef KIT_CLOCK_GATE
module sky130_fd_sc_hd__sdlclkp_4 (
    output logic GCLK,
    input  logic SCE,
    input  logic GATE,
    input  logic CLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
`endif
