// ============================================================================
// trk_tap.v  IEEE 1149.1 test access port
// ============================================================================

module trk_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output reg        tdo,
    input  wire       sample_ready,
    output wire       bist_req,
    input  wire       bist_ack,
    input  wire       bist_busy,
    input  wire       bist_done,
    input  wire       bist_fail,
    input  wire [3:0] bist_fail_macro
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam [3:0] SELECT_DR        = 4'd2;
    localparam [3:0] CAPTURE_DR       = 4'd3;
    localparam [3:0] SHIFT_DR         = 4'd4;
    localparam [3:0] EXIT1_DR         = 4'd5;
    localparam [3:0] PAUSE_DR         = 4'd6;
    localparam [3:0] EXIT2_DR         = 4'd7;
    localparam [3:0] UPDATE_DR        = 4'd8;
    localparam [3:0] SELECT_IR        = 4'd9;
    localparam [3:0] CAPTURE_IR       = 4'd10;
    localparam [3:0] SHIFT_IR         = 4'd11;
    localparam [3:0] EXIT1_IR         = 4'd12;
    localparam [3:0] PAUSE_IR         = 4'd13;
    localparam [3:0] EXIT2_IR         = 4'd14;
    localparam [3:0] UPDATE_IR        = 4'd15;

    localparam [3:0]  IDCODE_INSTRUCTION = 4'b0001;
    localparam [3:0]  BIST_INSTRUCTION   = 4'b1000;
    localparam [31:0] IDCODE             = 32'h1254_b001;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  instruction_shift;
    reg  [31:0] data_shift;

    // ========================================================================
    // Controller
    // ========================================================================

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // ========================================================================
    // Instruction register
    // ========================================================================

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction       <= IDCODE_INSTRUCTION;
            instruction_shift <= 4'b0001;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction       <= IDCODE_INSTRUCTION;
                CAPTURE_IR:       instruction_shift <= 4'b0001;
                SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
                UPDATE_IR:        instruction       <= instruction_shift;
                default:          ;
            endcase
        end
    end

    // ========================================================================
    // Data registers
    // ========================================================================

    wire       select_idcode = (instruction == IDCODE_INSTRUCTION);
    wire       select_bist   = (instruction == BIST_INSTRUCTION);
    wire [7:0] bist_status;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode)
                data_shift <= IDCODE;
            else if (select_bist)
                data_shift <= {24'd0, bist_status};
            else
                data_shift <= 32'd0;
        end else if (state == SHIFT_DR) begin
            if (select_idcode)
                data_shift <= {tdi, data_shift[31:1]};
            else if (select_bist)
                data_shift[7:0] <= {tdi, data_shift[7:1]};
            else
                data_shift[0] <= tdi;
        end
    end

    // Output on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo <= 1'b0;
        else if (state == SHIFT_DR)
            tdo <= data_shift[0];
        else if (state == SHIFT_IR)
            tdo <= instruction_shift[0];
        else
            tdo <= 1'b0;
    end

    // ========================================================================
    // BIST start and status
    // ========================================================================

    wire       sample_ready_sync;
    wire       busy_sync;
    wire       done_sync;
    wire       fail_sync;
    wire [3:0] fail_macro_sync;
    wire       start;
    wire       request_busy;

    trk_sync u_ready_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (sample_ready),
        .q     (sample_ready_sync)
    );

    trk_sync u_busy_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_busy),
        .q     (busy_sync)
    );

    trk_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_done),
        .q     (done_sync)
    );

    trk_sync u_fail_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_fail),
        .q     (fail_sync)
    );

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_fail_macro_sync
            trk_sync u_sync (
                .clk   (tck),
                .rst_n (trst_n),
                .d     (bist_fail_macro[index]),
                .q     (fail_macro_sync[index])
            );
        end
    endgenerate

    // A start in flight reads as busy until the sample side shows it
    assign bist_status = {fail_macro_sync, 1'b0, fail_sync, done_sync, busy_sync | request_busy};
    assign start       = (state == UPDATE_DR) & select_bist & data_shift[0];

    trk_handshake_req u_bist_request (
        .clk        (tck),
        .rst_n      (trst_n),
        .peer_ready (sample_ready_sync),
        .start      (start),
        .ack_async  (bist_ack),
        .req        (bist_req),
        .done       (),
        .abort      (),
        .busy       (request_busy)
    );

endmodule
