// -----------------------------------------------------------------------------
// pvce.sv    program-and-verify ECC convergence engine, top level
// -----------------------------------------------------------------------------

module pvce #(
    parameter int LINES = 2
) (
    // clocks and resets
    input  logic        core_clk,
    input  logic        host_clk,
    input  logic        media_clk,
    input  logic        apb_clk,
    input  logic        core_rst_n,
    input  logic        host_rst_n,
    input  logic        media_rst_n,
    input  logic        apb_rst_n,

    // host request
    input  logic        host_req_valid,
    output logic        host_req_ready,
    input  logic [31:0] host_req_addr,
    input  logic [63:0] host_req_data,
    input  logic        host_req_last,

    // host response
    output logic        host_rsp_valid,
    input  logic        host_rsp_ready,
    output logic [31:0] host_rsp_addr,
    output logic [1:0]  host_rsp_status,

    // media command
    output logic        media_cmd_valid,
    input  logic        media_cmd_ready,
    output logic [1:0]  media_cmd_op,
    output logic [31:0] media_cmd_row,

    // media read
    input  logic        media_rd_valid,
    input  logic [63:0] media_rd_data,

    // media write
    output logic        media_wr_valid,
    input  logic        media_wr_ready,
    output logic [63:0] media_wr_data,
    output logic [63:0] media_wr_mask,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    logic [3:0] core_region_rst_n;
    logic       host_rst_sync_n;
    logic       core_rst_host_n;

    pvce_core_reset u_core_reset (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_mode    (scan_mode),
        .region_rst_n (core_region_rst_n)
    );

    pvce_reset_sync u_host_rst_sync (
        .clk       (host_clk),
        .rst_in_n  (host_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (host_rst_sync_n)
    );

    pvce_reset_sync u_core_rst_host_sync (
        .clk       (host_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_host_n)
    );

    // chains are stitched in layout
    assign scan_out = '0;

    // -------------------------------------------------------------------------
    // Host link and intake
    // -------------------------------------------------------------------------

    logic        beat_valid;
    logic        beat_ready;
    logic [63:0] beat_data;
    logic        beat_last;
    logic [31:0] beat_row;
    logic        rsp_push_valid;
    logic        rsp_push_ready;
    logic [31:0] rsp_push_row;
    logic [1:0]  rsp_push_status;

    pvce_host_link u_host_link (
        .scan_en          (scan_en),
        .host_clk         (host_clk),
        .host_rst_sync_n  (host_rst_sync_n),
        .core_rst_host_n  (core_rst_host_n),
        .host_req_valid   (host_req_valid),
        .host_req_ready   (host_req_ready),
        .host_req_addr    (host_req_addr),
        .host_req_data    (host_req_data),
        .host_req_last    (host_req_last),
        .host_rsp_valid   (host_rsp_valid),
        .host_rsp_ready   (host_rsp_ready),
        .host_rsp_addr    (host_rsp_addr),
        .host_rsp_status  (host_rsp_status),
        .core_clk         (core_clk),
        .core_rst_n       (core_region_rst_n[0]),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .beat_row         (beat_row),
        .rsp_push_valid   (rsp_push_valid),
        .rsp_push_ready   (rsp_push_ready),
        .rsp_push_row     (rsp_push_row),
        .rsp_push_status  (rsp_push_status)
    );

    logic        lb_wr_en;
    logic [8:0]  lb_wr_addr;
    logic [63:0] lb_wr_data;
    logic        ps_wr_en;
    logic [7:0]  ps_wr_addr;
    logic [31:0] ps_wr_data;
    logic        head_valid;
    logic [5:0]  head_slot;
    logic        head_pop;
    logic        free_valid;
    logic [5:0]  free_slot;
    logic [6:0]  lines_stored;

    pvce_intake u_intake (
        .clk          (core_clk),
        .rst_n        (core_region_rst_n[0]),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .beat_last    (beat_last),
        .beat_row     (beat_row),
        .lb_wr_en     (lb_wr_en),
        .lb_wr_addr   (lb_wr_addr),
        .lb_wr_data   (lb_wr_data),
        .ps_wr_en     (ps_wr_en),
        .ps_wr_addr   (ps_wr_addr),
        .ps_wr_data   (ps_wr_data),
        .head_valid   (head_valid),
        .head_slot    (head_slot),
        .head_pop     (head_pop),
        .free_valid   (free_valid),
        .free_slot    (free_slot),
        .lines_stored (lines_stored)
    );

    // -------------------------------------------------------------------------
    // Line buffer and parity store
    // -------------------------------------------------------------------------

    logic        lb_rd_en;
    logic [8:0]  lb_rd_addr;
    logic [63:0] lb_rd_data;
    logic        ps_rd_en;
    logic [7:0]  ps_rd_addr;
    logic [31:0] ps_rd_data;

    pvce_sram_512x32 lb0 (
        .clk      (core_clk),
        .p0_en    (lb_wr_en),
        .p0_write (1'b1),
        .p0_addr  (lb_wr_addr),
        .p0_wdata (lb_wr_data[31:0]),
        .p0_rdata (),
        .p1_en    (lb_rd_en),
        .p1_addr  (lb_rd_addr),
        .p1_rdata (lb_rd_data[31:0])
    );

    pvce_sram_512x32 lb1 (
        .clk      (core_clk),
        .p0_en    (lb_wr_en),
        .p0_write (1'b1),
        .p0_addr  (lb_wr_addr),
        .p0_wdata (lb_wr_data[63:32]),
        .p0_rdata (),
        .p1_en    (lb_rd_en),
        .p1_addr  (lb_rd_addr),
        .p1_rdata (lb_rd_data[63:32])
    );

    pvce_sram_256x32 ps (
        .clk      (core_clk),
        .p0_en    (ps_wr_en),
        .p0_write (1'b1),
        .p0_addr  (ps_wr_addr),
        .p0_wdata (ps_wr_data),
        .p0_rdata (),
        .p1_en    (ps_rd_en),
        .p1_addr  (ps_rd_addr),
        .p1_rdata (ps_rd_data)
    );

    // -------------------------------------------------------------------------
    // Loop
    // -------------------------------------------------------------------------

    logic        cfg_enable;
    logic [9:0]  cfg_budget;
    logic [3:0]  cfg_limit;
    logic [22:0] cfg_bank;
    logic        ptr_rd_en;
    logic [8:0]  ptr_rd_addr;
    logic [95:0] ptr_rd_data;
    logic        remap_valid;
    logic [8:0]  remap_row;
    logic [95:0] remap_data;
    logic        link_up;
    logic        cmd_valid;
    logic        cmd_ready;
    logic [1:0]  cmd_op;
    logic [31:0] cmd_row;
    logic        wr_valid;
    logic        wr_ready;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;
    logic        rd_valid;
    logic        rd_ready;
    logic [63:0] rd_data;
    logic        fail_valid;
    logic [31:0] fail_row;
    logic [79:0] fail_syndromes;
    logic        loop_empty;
    logic        bank_miss;
    logic        retire_done;
    logic        retire_remapped;
    logic        retire_failed;

    pvce_loop #(.LINES(LINES)) u_loop (
        .clk             (core_clk),
        .rst_n           (core_region_rst_n[3]),
        .scan_en         (scan_en),
        .cfg_enable      (cfg_enable),
        .cfg_budget      (cfg_budget),
        .cfg_limit       (cfg_limit),
        .cfg_bank        (cfg_bank),
        .head_valid      (head_valid),
        .head_slot       (head_slot),
        .head_pop        (head_pop),
        .free_valid      (free_valid),
        .free_slot       (free_slot),
        .lb_rd_en        (lb_rd_en),
        .lb_rd_addr      (lb_rd_addr),
        .lb_rd_data      (lb_rd_data),
        .ps_rd_en        (ps_rd_en),
        .ps_rd_addr      (ps_rd_addr),
        .ps_rd_data      (ps_rd_data),
        .ptr_rd_en       (ptr_rd_en),
        .ptr_rd_addr     (ptr_rd_addr),
        .ptr_rd_data     (ptr_rd_data),
        .remap_valid     (remap_valid),
        .remap_row       (remap_row),
        .remap_data      (remap_data),
        .link_up         (link_up),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_op          (cmd_op),
        .cmd_row         (cmd_row),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_data         (wr_data),
        .wr_mask         (wr_mask),
        .rd_valid        (rd_valid),
        .rd_ready        (rd_ready),
        .rd_data         (rd_data),
        .rsp_push_valid  (rsp_push_valid),
        .rsp_push_ready  (rsp_push_ready),
        .rsp_push_row    (rsp_push_row),
        .rsp_push_status (rsp_push_status),
        .fail_valid      (fail_valid),
        .fail_row        (fail_row),
        .fail_syndromes  (fail_syndromes),
        .loop_empty      (loop_empty),
        .bank_miss       (bank_miss),
        .retire_done     (retire_done),
        .retire_remapped (retire_remapped),
        .retire_failed   (retire_failed)
    );

    // -------------------------------------------------------------------------
    // Media link
    // -------------------------------------------------------------------------

    logic rd_unexpected;

    pvce_media_link #(.LINES(LINES)) u_media_link (
        .core_clk          (core_clk),
        .media_clk         (media_clk),
        .media_rst_n       (media_rst_n),
        .core_rst_n        (core_rst_n),
        .core_region_rst_n (core_region_rst_n[2]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_op            (cmd_op),
        .cmd_row           (cmd_row),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_data           (wr_data),
        .wr_mask           (wr_mask),
        .rd_valid          (rd_valid),
        .rd_ready          (rd_ready),
        .rd_data           (rd_data),
        .link_up           (link_up),
        .rd_unexpected     (rd_unexpected),
        .media_cmd_valid   (media_cmd_valid),
        .media_cmd_ready   (media_cmd_ready),
        .media_cmd_op      (media_cmd_op),
        .media_cmd_row     (media_cmd_row),
        .media_wr_valid    (media_wr_valid),
        .media_wr_ready    (media_wr_ready),
        .media_wr_data     (media_wr_data),
        .media_wr_mask     (media_wr_mask),
        .media_rd_valid    (media_rd_valid),
        .media_rd_data     (media_rd_data)
    );

    // -------------------------------------------------------------------------
    // Registers and pointer table
    // -------------------------------------------------------------------------

    logic [2:0]  ptr_p0_en;
    logic        ptr_p0_write;
    logic [8:0]  ptr_p0_addr;
    logic [95:0] ptr_p0_wdata;
    logic [95:0] ptr_p0_rdata;

    pvce_regs u_regs (
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_region_rst_n[1]),
        .core_rst_pin_n  (core_rst_n),
        .scan_mode       (scan_mode),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .apb_irq         (apb_irq),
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
        .remap_valid     (remap_valid),
        .remap_row       (remap_row),
        .remap_data      (remap_data),
        .ptr_rd_en       (ptr_rd_en),
        .ptr_rd_addr     (ptr_rd_addr),
        .ptr_p0_en       (ptr_p0_en),
        .ptr_p0_write    (ptr_p0_write),
        .ptr_p0_addr     (ptr_p0_addr),
        .ptr_p0_wdata    (ptr_p0_wdata),
        .ptr_p0_rdata    (ptr_p0_rdata)
    );

    pvce_sram_512x32 ptr0 (
        .clk      (core_clk),
        .p0_en    (ptr_p0_en[0]),
        .p0_write (ptr_p0_write),
        .p0_addr  (ptr_p0_addr),
        .p0_wdata (ptr_p0_wdata[31:0]),
        .p0_rdata (ptr_p0_rdata[31:0]),
        .p1_en    (ptr_rd_en),
        .p1_addr  (ptr_rd_addr),
        .p1_rdata (ptr_rd_data[31:0])
    );

    pvce_sram_512x32 ptr1 (
        .clk      (core_clk),
        .p0_en    (ptr_p0_en[1]),
        .p0_write (ptr_p0_write),
        .p0_addr  (ptr_p0_addr),
        .p0_wdata (ptr_p0_wdata[63:32]),
        .p0_rdata (ptr_p0_rdata[63:32]),
        .p1_en    (ptr_rd_en),
        .p1_addr  (ptr_rd_addr),
        .p1_rdata (ptr_rd_data[63:32])
    );

    pvce_sram_512x32 ptr2 (
        .clk      (core_clk),
        .p0_en    (ptr_p0_en[2]),
        .p0_write (ptr_p0_write),
        .p0_addr  (ptr_p0_addr),
        .p0_wdata (ptr_p0_wdata[95:64]),
        .p0_rdata (ptr_p0_rdata[95:64]),
        .p1_en    (ptr_rd_en),
        .p1_addr  (ptr_rd_addr),
        .p1_rdata (ptr_rd_data[95:64])
    );

endmodule
