// -----------------------------------------------------------------------------
// pvce_regs_core.sv    core-domain register file
// -----------------------------------------------------------------------------

module pvce_regs_core (
    input  logic        clk,
    input  logic        rst_n,

    // command from the APB bridge, fields held until rsp_valid
    input  logic        cmd_valid,
    input  logic        cmd_write,
    input  logic [5:0]  cmd_addr,
    input  logic [31:0] cmd_wdata,
    output logic        rsp_valid,
    output logic [31:0] rsp_rdata,

    // configuration
    output logic        cfg_enable,
    output logic [9:0]  cfg_budget,
    output logic [3:0]  cfg_limit,
    output logic [22:0] cfg_bank,

    // status and events
    input  logic        loop_empty,
    input  logic        bank_miss,
    input  logic        link_up,
    input  logic [6:0]  lines_stored,
    input  logic        retire_done,
    input  logic        retire_remapped,
    input  logic        retire_failed,

    // fail log push
    input  logic        fail_valid,
    input  logic [31:0] fail_row,
    input  logic [79:0] fail_syndromes,

    output logic        irq_level,

    // pointer table access
    output logic        ptr_req_valid,
    output logic        ptr_req_write,
    output logic [1:0]  ptr_req_word,
    output logic [8:0]  ptr_req_row,
    output logic [31:0] ptr_req_wdata,
    input  logic        ptr_rsp_valid,
    input  logic [31:0] ptr_rsp_rdata
);

    // word offsets
    localparam logic [5:0] ADDR_ID          = 6'h00;
    localparam logic [5:0] ADDR_CTRL        = 6'h01;
    localparam logic [5:0] ADDR_BUDGET      = 6'h02;
    localparam logic [5:0] ADDR_LIMIT       = 6'h03;
    localparam logic [5:0] ADDR_BANK        = 6'h04;
    localparam logic [5:0] ADDR_STATUS      = 6'h05;
    localparam logic [5:0] ADDR_IRQ_STATUS  = 6'h06;
    localparam logic [5:0] ADDR_IRQ_ENABLE  = 6'h07;
    localparam logic [5:0] ADDR_DONE_COUNT  = 6'h08;
    localparam logic [5:0] ADDR_REMAP_COUNT = 6'h09;
    localparam logic [5:0] ADDR_FAIL_COUNT  = 6'h0a;
    localparam logic [5:0] ADDR_FAIL_ROW    = 6'h0c;
    localparam logic [5:0] ADDR_FAIL_SYN0   = 6'h0d;
    localparam logic [5:0] ADDR_FAIL_SYN1   = 6'h0e;
    localparam logic [5:0] ADDR_FAIL_SYN2   = 6'h0f;
    localparam logic [5:0] ADDR_FAIL_POP    = 6'h10;
    localparam logic [5:0] ADDR_PTR_ROW     = 6'h20;
    localparam logic [5:0] ADDR_PTR_WORD0   = 6'h21;
    localparam logic [5:0] ADDR_PTR_WORD1   = 6'h22;
    localparam logic [5:0] ADDR_PTR_WORD2   = 6'h23;

    localparam logic [31:0] ID_VALUE = 32'h5056_4345;

    logic        write;
    logic        ptr_access;
    logic [2:0]  irq_enable;
    logic        irq_bank_miss;
    logic        irq_overflow;
    logic [2:0]  irq_status;
    logic        bank_miss_q;
    logic [31:0] done_count;
    logic [31:0] remap_count;
    logic [31:0] fail_count;
    logic        log_valid;
    logic [31:0] log_row;
    logic [79:0] log_syndromes;
    logic        log_overflow;
    logic        log_pop;
    logic [31:0] reg_rdata;

    assign write      = cmd_valid & cmd_write;
    assign ptr_access = (cmd_addr == ADDR_PTR_WORD0) | (cmd_addr == ADDR_PTR_WORD1) | (cmd_addr == ADDR_PTR_WORD2);
    assign log_pop    = write & (cmd_addr == ADDR_FAIL_POP);

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable  <= 1'b1;
            cfg_budget  <= 10'd4;
            cfg_limit   <= 4'd8;
            cfg_bank    <= '0;
            irq_enable  <= '0;
            ptr_req_row <= '0;
        end else if (write) begin
            case (cmd_addr)
                ADDR_CTRL:       cfg_enable  <= cmd_wdata[0];
                ADDR_BUDGET:     cfg_budget  <= cmd_wdata[9:0];
                ADDR_LIMIT:      cfg_limit   <= cmd_wdata[3:0];
                ADDR_BANK:       cfg_bank    <= cmd_wdata[22:0];
                ADDR_IRQ_ENABLE: irq_enable  <= cmd_wdata[2:0];
                ADDR_PTR_ROW:    ptr_req_row <= cmd_wdata[8:0];
                default:         ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_count  <= '0;
            remap_count <= '0;
            fail_count  <= '0;
        end else begin
            if (retire_done) begin
                done_count <= done_count + 32'd1;
            end
            if (retire_remapped) begin
                remap_count <= remap_count + 32'd1;
            end
            if (retire_failed) begin
                fail_count <= fail_count + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fail log and interrupts
    // ------------------------------------------------------------------------

    pvce_fail_log u_fail_log (
        .clk            (clk),
        .rst_n          (rst_n),
        .push_valid     (fail_valid),
        .push_row       (fail_row),
        .push_syndromes (fail_syndromes),
        .pop            (log_pop),
        .head_valid     (log_valid),
        .head_row       (log_row),
        .head_syndromes (log_syndromes),
        .overflow       (log_overflow)
    );

    // A new event in the cycle of a clearing write leaves the bit set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_miss_q   <= 1'b0;
            irq_bank_miss <= 1'b0;
            irq_overflow  <= 1'b0;
            irq_level     <= 1'b0;
        end else begin
            bank_miss_q <= bank_miss;
            if (bank_miss & ~bank_miss_q) begin
                irq_bank_miss <= 1'b1;
            end else if (write & (cmd_addr == ADDR_IRQ_STATUS) & cmd_wdata[0]) begin
                irq_bank_miss <= 1'b0;
            end
            if (log_overflow) begin
                irq_overflow <= 1'b1;
            end else if (write & (cmd_addr == ADDR_IRQ_STATUS) & cmd_wdata[2]) begin
                irq_overflow <= 1'b0;
            end
            irq_level <= |(irq_status & irq_enable);
        end
    end

    assign irq_status = {irq_overflow, log_valid, irq_bank_miss};

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------

    always_comb begin
        reg_rdata = '0;
        case (cmd_addr)
            ADDR_ID:          reg_rdata = ID_VALUE;
            ADDR_CTRL:        reg_rdata[0] = cfg_enable;
            ADDR_BUDGET:      reg_rdata[9:0] = cfg_budget;
            ADDR_LIMIT:       reg_rdata[3:0] = cfg_limit;
            ADDR_BANK:        reg_rdata[22:0] = cfg_bank;
            ADDR_STATUS:      reg_rdata = {17'd0, lines_stored, 5'd0, link_up, bank_miss, loop_empty};
            ADDR_IRQ_STATUS:  reg_rdata[2:0] = irq_status;
            ADDR_IRQ_ENABLE:  reg_rdata[2:0] = irq_enable;
            ADDR_DONE_COUNT:  reg_rdata = done_count;
            ADDR_REMAP_COUNT: reg_rdata = remap_count;
            ADDR_FAIL_COUNT:  reg_rdata = fail_count;
            ADDR_FAIL_ROW:    reg_rdata = log_valid ? log_row : 32'd0;
            ADDR_FAIL_SYN0:   reg_rdata = log_valid ? log_syndromes[31:0] : 32'd0;
            ADDR_FAIL_SYN1:   reg_rdata = log_valid ? log_syndromes[63:32] : 32'd0;
            ADDR_FAIL_SYN2:   reg_rdata = log_valid ? {15'd0, 1'b1, log_syndromes[79:64]} : 32'd0;
            ADDR_PTR_ROW:     reg_rdata[8:0] = ptr_req_row;
            default:          ;
        endcase
    end

    assign ptr_req_valid = cmd_valid & ptr_access;
    assign ptr_req_write = cmd_write;
    assign ptr_req_word  = cmd_addr[1:0] - 2'd1;
    assign ptr_req_wdata = cmd_wdata;

    assign rsp_valid = (cmd_valid & ~ptr_access) | ptr_rsp_valid;
    assign rsp_rdata = ptr_rsp_valid ? ptr_rsp_rdata : reg_rdata;

endmodule
