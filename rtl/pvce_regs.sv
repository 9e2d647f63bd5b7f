// -----------------------------------------------------------------------------
// pvce_regs.sv    register block and pointer table port
// -----------------------------------------------------------------------------

module pvce_regs (
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_rst_pin_n,
    input  logic        scan_mode,

    // APB3 slave
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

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

    // pointer table
    input  logic        remap_valid,
    input  logic [8:0]  remap_row,
    input  logic [95:0] remap_data,
    input  logic        ptr_rd_en,
    input  logic [8:0]  ptr_rd_addr,
    output logic [2:0]  ptr_p0_en,
    output logic        ptr_p0_write,
    output logic [8:0]  ptr_p0_addr,
    output logic [95:0] ptr_p0_wdata,
    input  logic [95:0] ptr_p0_rdata
);

    logic        cmd_valid;
    logic        cmd_write;
    logic [5:0]  cmd_addr;
    logic [31:0] cmd_wdata;
    logic        rsp_valid;
    logic [31:0] rsp_rdata;
    logic        irq_level;
    logic        ptr_req_valid;
    logic        ptr_req_write;
    logic [1:0]  ptr_req_word;
    logic [8:0]  ptr_req_row;
    logic [31:0] ptr_req_wdata;
    logic        ptr_rsp_valid;
    logic [31:0] ptr_rsp_rdata;

    pvce_apb_bridge u_bridge (
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .core_clk    (core_clk),
        .core_rst_n     (core_rst_n),
        .core_rst_pin_n (core_rst_pin_n),
        .scan_mode      (scan_mode),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .apb_irq     (apb_irq),
        .cmd_valid   (cmd_valid),
        .cmd_write   (cmd_write),
        .cmd_addr    (cmd_addr),
        .cmd_wdata   (cmd_wdata),
        .rsp_valid   (rsp_valid),
        .rsp_rdata   (rsp_rdata),
        .irq_level   (irq_level)
    );

    pvce_regs_core u_core (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .cmd_valid       (cmd_valid),
        .cmd_write       (cmd_write),
        .cmd_addr        (cmd_addr),
        .cmd_wdata       (cmd_wdata),
        .rsp_valid       (rsp_valid),
        .rsp_rdata       (rsp_rdata),
        .cfg_enable      (cfg_enable),
        .cfg_budget      (cfg_budget),
        .cfg_limit       (cfg_limit),
        .cfg_bank        (cfg_bank),
        .loop_empty      (loop_empty),
        .bank_miss       (bank_miss),
        .link_up         (link_up),
        .lines_stored    (lines_stored),
        .retire_done     (retire_done),
        .retire_remapped (retire_remapped),
        .retire_failed   (retire_failed),
        .fail_valid      (fail_valid),
        .fail_row        (fail_row),
        .fail_syndromes  (fail_syndromes),
        .irq_level       (irq_level),
        .ptr_req_valid   (ptr_req_valid),
        .ptr_req_write   (ptr_req_write),
        .ptr_req_word    (ptr_req_word),
        .ptr_req_row     (ptr_req_row),
        .ptr_req_wdata   (ptr_req_wdata),
        .ptr_rsp_valid   (ptr_rsp_valid),
        .ptr_rsp_rdata   (ptr_rsp_rdata)
    );

    pvce_ptr_port u_ptr_port (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .remap_valid  (remap_valid),
        .remap_row    (remap_row),
        .remap_data   (remap_data),
        .ptr_rd_en    (ptr_rd_en),
        .ptr_rd_addr  (ptr_rd_addr),
        .req_valid    (ptr_req_valid),
        .req_write    (ptr_req_write),
        .req_word     (ptr_req_word),
        .req_row      (ptr_req_row),
        .req_wdata    (ptr_req_wdata),
        .rsp_valid    (ptr_rsp_valid),
        .rsp_rdata    (ptr_rsp_rdata),
        .ptr_p0_en    (ptr_p0_en),
        .ptr_p0_write (ptr_p0_write),
        .ptr_p0_addr  (ptr_p0_addr),
        .ptr_p0_wdata (ptr_p0_wdata),
        .ptr_p0_rdata (ptr_p0_rdata)
    );

endmodule
