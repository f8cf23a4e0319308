// ============================================================================
// trk.v  Tracking correlator with adaptive mode-channel equalizer
// ============================================================================

module trk #(
    parameter NTAPS = 3
) (
    input  wire         sample_clk,
    input  wire         sample_rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         tck,
    input  wire         trst_n,

    input  wire         mode_valid,
    input  wire [19:0]  mode_data,
    input  wire [191:0] bus_in,

    input  wire         sum_valid,
    input  wire [19:0]  sum_data,
    input  wire [11:0]  sum_tag,
    output wire [191:0] bus_out,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire         irq,

    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Chains are stitched by the flow
    assign scan_out = 8'd0;

    // ========================================================================
    // Resets and ready levels
    // ========================================================================

    wire sample_reset_n;
    reg  sample_ready;
    reg  hclk_ready;
    reg  tck_ready;

    trk_reset_sync u_sample_reset (
        .clk       (sample_clk),
        .rst_n_in  (sample_rst_n),
        .test_mode (test_mode),
        .rst_n_out (sample_reset_n)
    );

    always @(posedge sample_clk or negedge sample_reset_n) begin
        if (!sample_reset_n)
            sample_ready <= 1'b0;
        else
            sample_ready <= 1'b1;
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            hclk_ready <= 1'b0;
        else
            hclk_ready <= 1'b1;
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            tck_ready <= 1'b0;
        else
            tck_ready <= 1'b1;
    end

    // ========================================================================
    // Sample path
    // ========================================================================

    wire [159:0]            buffer_dout;
    wire                    span_valid_out;
    wire                    span_ok;
    wire [(NTAPS+1)*20-1:0] span_x;
    wire [19:0]             span_s;
    wire                    slip_pulse;
    wire                    range_err_pulse;

    wire [NTAPS*64-1:0]     taps;
    wire                    y_ok;
    wire [11:0]             y_i;
    wire [11:0]             y_q;
    wire [19:0]             y_s;

    wire [15:0]             eps_i;
    wire [15:0]             eps_q;
    wire [15:0]             eps_live_i;
    wire [15:0]             eps_live_q;
    wire [15:0]             eps_loop_i;
    wire [15:0]             eps_loop_q;
    wire                    eps_valid;
    wire                    floor_flag;
    wire [16:0]             win_valid;
    wire [31:0]             win_count;
    wire                    window_pulse;
    wire                    adapt_hold;

    wire                    adapt_en;
    wire [3:0]              lms_shift;
    wire [4:0]              win_log2;
    wire [16:0]             count_floor;
    wire [31:0]             power_floor;
    wire                    win_restart;

    wire                    update_freeze;
    wire                    tap_load;
    wire [NTAPS*64-1:0]     tap_load_value;

    wire                    bist_active;
    wire                    bist_start;
    wire                    bist_end;
    wire [9:0]              buffer_bist_en;
    wire                    buffer_bist_men;
    wire                    buffer_bist_wen;
    wire                    buffer_bist_ren;
    wire [8:0]              buffer_bist_addr;
    wire [15:0]             buffer_bist_din;

    trk_passthrough u_passthrough (
        .clk     (sample_clk),
        .bus_in  (bus_in),
        .bus_out (bus_out)
    );

    trk_delay_buffer #(
        .NTAPS (NTAPS)
    ) u_delay_buffer (
        .clk             (sample_clk),
        .rst_n           (sample_reset_n),
        .mode_valid      (mode_valid),
        .mode_data       (mode_data),
        .sum_valid       (sum_valid),
        .sum_data        (sum_data),
        .sum_tag         (sum_tag),
        .bist_active     (bist_active),
        .bist_end        (bist_end),
        .bist_en         (buffer_bist_en),
        .bist_men        (buffer_bist_men),
        .bist_wen        (buffer_bist_wen),
        .bist_ren        (buffer_bist_ren),
        .bist_addr       (buffer_bist_addr),
        .bist_din        (buffer_bist_din),
        .buffer_dout     (buffer_dout),
        .span_valid_out  (span_valid_out),
        .span_ok         (span_ok),
        .span_x          (span_x),
        .span_s          (span_s),
        .slip_pulse      (slip_pulse),
        .range_err_pulse (range_err_pulse)
    );

    trk_equalizer #(
        .NTAPS (NTAPS)
    ) u_equalizer (
        .clk            (sample_clk),
        .rst_n          (sample_reset_n),
        .scan_en        (scan_en),
        .span_ok        (span_ok),
        .span_x         (span_x),
        .span_s         (span_s),
        .adapt_en       (adapt_en),
        .lms_shift      (lms_shift),
        .eps_loop_i     (eps_loop_i),
        .eps_loop_q     (eps_loop_q),
        .adapt_hold     (adapt_hold),
        .update_freeze  (update_freeze),
        .tap_load       (tap_load),
        .tap_load_value (tap_load_value),
        .taps           (taps),
        .y_ok           (y_ok),
        .y_i            (y_i),
        .y_q            (y_q),
        .y_s            (y_s)
    );

    trk_correlator u_correlator (
        .clk            (sample_clk),
        .rst_n          (sample_reset_n),
        .span_valid_out (span_valid_out),
        .y_ok           (y_ok),
        .y_i            (y_i),
        .y_q            (y_q),
        .y_s            (y_s),
        .win_log2       (win_log2),
        .count_floor    (count_floor),
        .power_floor    (power_floor),
        .win_restart    (win_restart),
        .tap_load       (tap_load),
        .eps_i          (eps_i),
        .eps_q          (eps_q),
        .eps_live_i     (eps_live_i),
        .eps_live_q     (eps_live_q),
        .eps_loop_i     (eps_loop_i),
        .eps_loop_q     (eps_loop_q),
        .eps_valid      (eps_valid),
        .floor_flag     (floor_flag),
        .win_valid      (win_valid),
        .win_count      (win_count),
        .window_pulse   (window_pulse),
        .adapt_hold     (adapt_hold)
    );

    // ========================================================================
    // Coefficient store and BIST
    // ========================================================================

    wire        set_req;
    wire [7:0]  set_index;
    wire        store_rd_req;
    wire        store_wr_req;
    wire [7:0]  store_index;
    wire [2:0]  store_part;
    wire [31:0] store_wdata;
    wire        store_lost_clear;
    wire [255:0] store_dout;
    wire        seq_busy;
    wire        req_done;
    wire [31:0] store_rdata;
    wire        set_done_pulse;
    wire [7:0]  live_index;
    wire        live_valid;
    wire        store_lost;

    wire        bist_request;
    wire        bist_busy;
    wire        bist_done;
    wire        bist_done_pulse;
    wire        bist_fail;
    wire [3:0]  bist_fail_macro;
    wire [3:0]  store_bist_en;
    wire        store_bist_men;
    wire        store_bist_wen;
    wire        store_bist_ren;
    wire [7:0]  store_bist_addr;
    wire [63:0] store_bist_din;

    trk_coef_store #(
        .NTAPS (NTAPS)
    ) u_coef_store (
        .clk              (sample_clk),
        .rst_n            (sample_reset_n),
        .taps             (taps),
        .set_req          (set_req),
        .set_index        (set_index),
        .store_rd_req     (store_rd_req),
        .store_wr_req     (store_wr_req),
        .store_index      (store_index),
        .store_part       (store_part),
        .store_wdata      (store_wdata),
        .store_lost_clear (store_lost_clear),
        .bist_start       (bist_start),
        .bist_end         (bist_end),
        .bist_en          (store_bist_en),
        .bist_men         (store_bist_men),
        .bist_wen         (store_bist_wen),
        .bist_ren         (store_bist_ren),
        .bist_addr        (store_bist_addr),
        .bist_din         (store_bist_din),
        .update_freeze    (update_freeze),
        .tap_load         (tap_load),
        .tap_load_value   (tap_load_value),
        .store_dout       (store_dout),
        .seq_busy         (seq_busy),
        .req_done         (req_done),
        .store_rdata      (store_rdata),
        .set_done_pulse   (set_done_pulse),
        .live_index       (live_index),
        .live_valid       (live_valid),
        .store_lost       (store_lost)
    );

    trk_mbist u_mbist (
        .clk              (sample_clk),
        .rst_n            (sample_reset_n),
        .start            (bist_request),
        .seq_busy         (seq_busy),
        .buffer_dout      (buffer_dout),
        .store_dout       (store_dout),
        .bist_active      (bist_active),
        .bist_start       (bist_start),
        .bist_end         (bist_end),
        .busy             (bist_busy),
        .done             (bist_done),
        .done_pulse       (bist_done_pulse),
        .fail             (bist_fail),
        .fail_macro       (bist_fail_macro),
        .buffer_bist_en   (buffer_bist_en),
        .buffer_bist_men  (buffer_bist_men),
        .buffer_bist_wen  (buffer_bist_wen),
        .buffer_bist_ren  (buffer_bist_ren),
        .buffer_bist_addr (buffer_bist_addr),
        .buffer_bist_din  (buffer_bist_din),
        .store_bist_en    (store_bist_en),
        .store_bist_men   (store_bist_men),
        .store_bist_wen   (store_bist_wen),
        .store_bist_ren   (store_bist_ren),
        .store_bist_addr  (store_bist_addr),
        .store_bist_din   (store_bist_din)
    );

    // ========================================================================
    // Registers and crossings
    // ========================================================================

    wire        reg_req;
    wire [5:0]  reg_addr;
    wire        reg_write;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_error;
    wire        ahb_bist_req;
    wire        ahb_bist_ack;
    wire        tap_bist_req;
    wire        tap_bist_ack;
    wire [3:0]  event_pending;
    wire [3:0]  event_ack;

    trk_sample_regs #(
        .NTAPS (NTAPS)
    ) u_sample_regs (
        .clk              (sample_clk),
        .rst_n            (sample_reset_n),
        .hclk_ready       (hclk_ready),
        .tck_ready        (tck_ready),
        .reg_req          (reg_req),
        .reg_addr         (reg_addr),
        .reg_write        (reg_write),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .ahb_bist_req     (ahb_bist_req),
        .ahb_bist_ack     (ahb_bist_ack),
        .tap_bist_req     (tap_bist_req),
        .tap_bist_ack     (tap_bist_ack),
        .event_pending    (event_pending),
        .event_ack        (event_ack),
        .adapt_en         (adapt_en),
        .lms_shift        (lms_shift),
        .win_log2         (win_log2),
        .count_floor      (count_floor),
        .power_floor      (power_floor),
        .win_restart      (win_restart),
        .eps_i            (eps_i),
        .eps_q            (eps_q),
        .eps_live_i       (eps_live_i),
        .eps_live_q       (eps_live_q),
        .eps_valid        (eps_valid),
        .floor_flag       (floor_flag),
        .win_valid        (win_valid),
        .win_count        (win_count),
        .window_pulse     (window_pulse),
        .adapt_hold       (adapt_hold),
        .slip_pulse       (slip_pulse),
        .range_err_pulse  (range_err_pulse),
        .taps             (taps),
        .set_req          (set_req),
        .set_index        (set_index),
        .store_rd_req     (store_rd_req),
        .store_wr_req     (store_wr_req),
        .store_index      (store_index),
        .store_part       (store_part),
        .store_wdata      (store_wdata),
        .store_lost_clear (store_lost_clear),
        .req_done         (req_done),
        .store_rdata      (store_rdata),
        .set_done_pulse   (set_done_pulse),
        .live_index       (live_index),
        .live_valid       (live_valid),
        .store_lost       (store_lost),
        .seq_busy         (seq_busy),
        .bist_request     (bist_request),
        .bist_busy        (bist_busy),
        .bist_done_pulse  (bist_done_pulse)
    );

    trk_ahb_regs #(
        .NTAPS (NTAPS)
    ) u_ahb_regs (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .irq             (irq),
        .sample_ready    (sample_ready),
        .reg_req         (reg_req),
        .reg_addr        (reg_addr),
        .reg_write       (reg_write),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_error       (reg_error),
        .bist_req        (ahb_bist_req),
        .bist_ack        (ahb_bist_ack),
        .event_pending   (event_pending),
        .event_ack       (event_ack),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_fail_macro (bist_fail_macro)
    );

    trk_tap u_tap (
        .tck             (tck),
        .trst_n          (trst_n),
        .tms             (tms),
        .tdi             (tdi),
        .tdo             (tdo),
        .sample_ready    (sample_ready),
        .bist_req        (tap_bist_req),
        .bist_ack        (tap_bist_ack),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_fail_macro (bist_fail_macro)
    );

endmodule
