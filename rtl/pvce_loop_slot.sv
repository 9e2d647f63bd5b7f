// -----------------------------------------------------------------------------
// pvce_loop_slot.sv    state and residual store of one loop slot
// -----------------------------------------------------------------------------

module pvce_loop_slot #(
    parameter int LINES = 2,
    parameter int INDEX = 0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              link_up,
    input  logic [3:0]        cfg_limit,

    // admission
    input  logic              admit,
    input  logic [5:0]        admit_buffer,
    input  logic [31:0]       admit_row,
    input  logic              pointer_load,
    input  logic [87:0]       pointer_data,

    // commands pushed
    input  logic              prog_pushed,
    input  logic              read_pushed,
    input  logic [LINES-1:0]  busy_all,
    input  logic              read_open,

    // end of verify
    input  logic              verify_done,
    input  logic [9:0]        verify_count,
    input  logic              verify_in_budget,
    input  logic [7:0]        verify_spare_diff,
    input  logic [7:0]        verify_spare_target,
    input  logic [7:0]        verify_spare_value,

    // remap result
    input  logic              remap_done,
    input  logic [87:0]       remap_pointers,
    input  logic [7:0]        remap_spare_data,
    input  logic [7:0]        remap_spare_mask,

    // residual store write
    input  logic              residual_write,
    input  logic [3:0]        residual_beat,
    input  logic [63:0]       residual_data,

    // retire
    input  logic              retire_ack,

    // state
    output logic              active,
    output logic              busy,
    output logic              prog_req,
    output logic              read_req,
    output logic              retire_req,
    output logic [1:0]        retire_status,
    output logic              remap_req,
    input  logic              remap_accept,
    output logic              fail_pulse,
    output logic [31:0]       row,
    output logic [5:0]        buffer,
    output logic [87:0]       pointers,
    output logic [7:0]        code_valid,
    output logic [79:0]       cells,

    // program beats
    output logic              prog_ready,
    output logic              prog_spare_only,
    output logic [7:0]        prog_spare_data,
    output logic [7:0]        prog_spare_mask,
    output logic [7:0]        spare_value,
    output logic [591:0]      residual
);

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        READ_WAIT,
        VERIFY,
        PROG_WAIT,
        RETIRE
    } state_t;

    localparam logic [1:0] DONE     = 2'd0;
    localparam logic [1:0] REMAPPED = 2'd1;
    localparam logic [1:0] FAILED   = 2'd2;

    state_t           state;
    logic [3:0]       pulses;
    logic             unverified;
    logic             remapped;
    logic             spare_due;
    logic             pointer_update;
    logic             pointer_ready;
    logic [LINES-1:0] wait_mask;
    logic [3:0]       free_count;
    logic             flush;
    logic             media_step;
    logic [LINES-1:0] others_busy;

    assign flush       = ~link_up;
    assign media_step  = (state == READ_WAIT) | (state == VERIFY) | (state == PROG_WAIT);
    assign others_busy = busy_all & ~(LINES'(1) << INDEX);

    assign active     = (state != IDLE);
    assign busy       = (state == VERIFY) | (state == PROG_WAIT);
    assign prog_req   = (state == PROG_WAIT);
    assign retire_req = (state == RETIRE);

    // A READ may also follow the last command at once when that was a READ.
    // A line admitted just after a batch has left then joins that batch.
    assign read_req = (state == READ_WAIT)
                    & pointer_ready
                    & (~|(wait_mask & busy_all) | read_open);

    // ------------------------------------------------------------------------
    // Decision after a verify
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        GO_SPARE,
        GO_RETIRE,
        GO_FAIL,
        GO_PROGRAM,
        GO_REMAP
    } decision_t;

    decision_t decision;

    always_comb begin
        if (spare_due) begin
            decision = GO_SPARE;
        end else if (verify_in_budget) begin
            decision = GO_RETIRE;
        end else if (remapped) begin
            decision = GO_FAIL;
        end else if (pulses < cfg_limit) begin
            decision = GO_PROGRAM;
        end else if (verify_count <= 10'(free_count)) begin
            decision = GO_REMAP;
        end else begin
            decision = GO_FAIL;
        end
    end

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            pulses          <= '0;
            unverified      <= 1'b0;
            remapped        <= 1'b0;
            spare_due       <= 1'b0;
            pointer_ready   <= 1'b0;
            pointer_update  <= 1'b0;
            prog_ready      <= 1'b0;
            prog_spare_only <= 1'b0;
            wait_mask       <= '0;
            retire_status   <= DONE;
            remap_req       <= 1'b0;
            fail_pulse      <= 1'b0;
        end else begin
            fail_pulse     <= 1'b0;
            pointer_update <= pointer_load | remap_done;
            wait_mask      <= wait_mask & busy_all;
            if (pointer_update) begin
                pointer_ready <= 1'b1;
            end
            if (remap_done) begin
                prog_ready <= 1'b1;
            end
            if (remap_accept) begin
                remap_req <= 1'b0;
            end

            // A dropped link abandons the step, and PROGRAMs not yet verified no longer count.
            if (flush & media_step) begin
                state     <= READ_WAIT;
                wait_mask <= '0;
                if (unverified) begin
                    pulses     <= pulses - 4'd1;
                    unverified <= 1'b0;
                end
                if (remapped) begin
                    spare_due <= 1'b1;
                end
            end else begin
                case (state)
                    IDLE: begin
                        if (admit) begin
                            state         <= LOAD;
                            pulses        <= '0;
                            unverified    <= 1'b0;
                            remapped      <= 1'b0;
                            spare_due     <= 1'b0;
                            pointer_ready <= 1'b0;
                            prog_ready    <= 1'b0;
                        end
                    end

                    LOAD: begin
                        if (pointer_load) begin
                            state     <= READ_WAIT;
                            wait_mask <= others_busy;
                        end
                    end

                    READ_WAIT: begin
                        if (read_pushed) begin
                            state <= VERIFY;
                        end
                    end

                    VERIFY: begin
                        if (verify_done) begin
                            unverified <= 1'b0;
                            case (decision)
                                GO_SPARE: begin
                                    state           <= PROG_WAIT;
                                    prog_ready      <= 1'b1;
                                    prog_spare_only <= 1'b1;
                                end
                                GO_RETIRE: begin
                                    state         <= RETIRE;
                                    retire_status <= remapped ? REMAPPED : DONE;
                                end
                                GO_PROGRAM: begin
                                    state           <= PROG_WAIT;
                                    prog_ready      <= 1'b1;
                                    prog_spare_only <= 1'b0;
                                end
                                GO_REMAP: begin
                                    state           <= PROG_WAIT;
                                    remapped        <= 1'b1;
                                    spare_due       <= 1'b1;
                                    pointer_ready   <= 1'b0;
                                    prog_ready      <= 1'b0;
                                    prog_spare_only <= 1'b1;
                                    remap_req       <= 1'b1;
                                end
                                default: begin
                                    state         <= RETIRE;
                                    retire_status <= FAILED;
                                    fail_pulse    <= 1'b1;
                                end
                            endcase
                        end
                    end

                    PROG_WAIT: begin
                        if (prog_pushed) begin
                            state     <= READ_WAIT;
                            wait_mask <= others_busy;
                            if (prog_spare_only) begin
                                spare_due <= 1'b0;
                            end else begin
                                pulses     <= pulses + 4'd1;
                                unverified <= 1'b1;
                            end
                        end
                    end

                    RETIRE: begin
                        if (retire_ack) begin
                            state <= IDLE;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line attributes and pointer row
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (admit & (state == IDLE)) begin
            row    <= admit_row;
            buffer <= admit_buffer;
        end
        if (pointer_load) begin
            pointers <= pointer_data;
        end else if (remap_done) begin
            pointers <= remap_pointers;
        end
        if (verify_done & (state == VERIFY)) begin
            prog_spare_data <= verify_spare_target;
            prog_spare_mask <= verify_spare_diff;
            spare_value     <= verify_spare_value;
        end else if (remap_done) begin
            prog_spare_data <= remap_spare_data;
            prog_spare_mask <= remap_spare_mask;
        end
    end

    // Pointers that substitute a code bit, lower number first, with their
    // cell numbers. Registered because the pointer row changes rarely.
    logic [7:0]  code_valid_next;
    logic [79:0] cells_next;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            code_valid_next[k] = pointers[11*k + 10] & (pointers[11*k +: 10] < 10'd592);
            for (int m = 0; m < k; m++) begin
                if (pointers[11*m + 10] & (pointers[11*m +: 10] == pointers[11*k +: 10])) begin
                    code_valid_next[k] = 1'b0;
                end
            end
            cells_next[10*k +: 10] = pointers[11*k +: 10] + 10'd8;
        end
    end

    always_ff @(posedge clk) begin
        code_valid <= code_valid_next;
        cells      <= cells_next;
    end

    always_comb begin
        free_count = '0;
        for (int k = 0; k < 8; k++) begin
            free_count = free_count + 4'(~pointers[11*k + 10]);
        end
    end

    // ------------------------------------------------------------------------
    // Residual store of failing code bits, code bit i at residual[i]
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 10; b++) begin : g_word
        localparam int LOW   = (b == 0) ? 8 : 0;
        localparam int HIGH  = (b == 9) ? 23 : 63;
        localparam int WIDTH = HIGH - LOW + 1;
        localparam int BASE  = (b == 0) ? 0 : 64 * b - 8;

        logic             word_clk;
        logic [WIDTH-1:0] word;

        pvce_clock_gate u_gate (
            .clk         (clk),
            .enable      (residual_write & (residual_beat == 4'(b))),
            .test_enable (scan_en),
            .gclk        (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= residual_data[HIGH:LOW];
        end

        assign residual[BASE +: WIDTH] = word;
    end

endmodule
