// -----------------------------------------------------------------------------
// pvce_ptr_port.sv    pointer table port 0, remap and register access
// -----------------------------------------------------------------------------

module pvce_ptr_port (
    input  logic        clk,
    input  logic        rst_n,

    // remap writes from the loop
    input  logic        remap_valid,
    input  logic [8:0]  remap_row,
    input  logic [95:0] remap_data,

    // loop reads on port 1
    input  logic        ptr_rd_en,
    input  logic [8:0]  ptr_rd_addr,

    // register access, fields held until rsp_valid
    input  logic        req_valid,
    input  logic        req_write,
    input  logic [1:0]  req_word,
    input  logic [8:0]  req_row,
    input  logic [31:0] req_wdata,
    output logic        rsp_valid,
    output logic [31:0] rsp_rdata,

    // port 0 of ptr0, ptr1, ptr2
    output logic [2:0]  ptr_p0_en,
    output logic        ptr_p0_write,
    output logic [8:0]  ptr_p0_addr,
    output logic [95:0] ptr_p0_wdata,
    input  logic [95:0] ptr_p0_rdata
);

    logic       waiting;
    logic       request;
    logic       clash;
    logic       issue;
    logic       read_issued;
    logic       read_ready;
    logic       write_done;
    logic [2:0] word_select;

    assign word_select = {req_word == 2'd2, req_word == 2'd1, req_word == 2'd0};
    assign request     = req_valid | waiting;

    // Port 1 may read the row in this cycle, and the macro forbids a read and
    // a write of one address on its two ports at once, so the write waits.
    assign clash = ptr_rd_en & (ptr_rd_addr == req_row) & req_write;
    assign issue = request & ~remap_valid & ~clash;

    // macro port, remap first
    assign ptr_p0_en    = remap_valid ? 3'b111 : (issue ? word_select : 3'b000);
    assign ptr_p0_write = remap_valid | req_write;
    assign ptr_p0_addr  = remap_valid ? remap_row : req_row;
    assign ptr_p0_wdata = remap_valid ? remap_data : {3{req_wdata}};

    // access sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting     <= 1'b0;
            read_issued <= 1'b0;
            read_ready  <= 1'b0;
            write_done  <= 1'b0;
        end else begin
            waiting     <= request & ~issue;
            read_issued <= issue & ~req_write;
            read_ready  <= read_issued;
            write_done  <= issue & req_write;
        end
    end

    assign rsp_valid = read_ready | write_done;

    always_comb begin
        case (req_word)
            2'd1:    rsp_rdata = ptr_p0_rdata[63:32];
            2'd2:    rsp_rdata = ptr_p0_rdata[95:64];
            default: rsp_rdata = ptr_p0_rdata[31:0];
        endcase
    end

endmodule
