// -----------------------------------------------------------------------------
// mud_gold.sv
// Gold sequence generators of both identities
// -----------------------------------------------------------------------------

module mud_gold (
    input  logic       clk,
    input  logic       rst,
    input  logic       scan_en,
    input  logic       gclk,

    input  logic [3:0] sf,
    input  logic [8:0] nid0,
    input  logic [8:0] nid1,

    input  logic       load,
    input  logic       step2,
    input  logic       step4,
    input  logic       step32,
    output logic [3:0] bits0,
    output logic [3:0] bits1
);

    // -------------------------------------------------------------------------
    // Jump matrices
    // -------------------------------------------------------------------------

    // A state holds x(n) in bit 0 up to x(n + 30) in bit 30. Row r of a jump
    // matrix selects the bits whose sum is bit r of the state k steps on.
    typedef logic [30:0][30:0] matrix_t;

    localparam logic [30:0] X1_TAPS = 31'h0000_0009;
    localparam logic [30:0] X2_TAPS = 31'h0000_000F;
    localparam int          NC      = 1600;

    function automatic logic [30:0] run(input logic [30:0] taps, input logic [30:0] start, input int steps);
        logic [30:0] state;
        state = start;
        for (int n = 0; n < steps; n++) begin
            state = {^(state & taps), state[30:1]};
        end
        return state;
    endfunction

    function automatic matrix_t jump(input logic [30:0] taps, input int steps);
        matrix_t     rows;
        logic [30:0] column;
        rows = '0;
        for (int k = 0; k < 31; k++) begin
            column = run(taps, 31'(1) << k, steps);
            for (int r = 0; r < 31; r++) begin
                rows[r][k] = column[r];
            end
        end
        return rows;
    endfunction

    function automatic logic [30:0] apply(input matrix_t rows, input logic [30:0] state);
        logic [30:0] result;
        for (int r = 0; r < 31; r++) begin
            result[r] = ^(rows[r] & state);
        end
        return result;
    endfunction

    localparam logic [30:0] X1_START  = run(X1_TAPS, 31'd1, NC);
    localparam matrix_t     X2_START  = jump(X2_TAPS, NC);
    localparam matrix_t     X1_STEP2  = jump(X1_TAPS, 2);
    localparam matrix_t     X1_STEP4  = jump(X1_TAPS, 4);
    localparam matrix_t     X1_STEP32 = jump(X1_TAPS, 32);
    localparam matrix_t     X2_STEP2  = jump(X2_TAPS, 2);
    localparam matrix_t     X2_STEP4  = jump(X2_TAPS, 4);
    localparam matrix_t     X2_STEP32 = jump(X2_TAPS, 32);

    // -------------------------------------------------------------------------
    // Initial state
    // -------------------------------------------------------------------------

    // (sf + 1)(2 nid + 1) stays below 2^14 for every legal subframe number.
    // One multiplier serves both identities in alternate cycles. The working
    // descriptor is frozen three cycles ahead of load, so both products are
    // current when the generators load.
    logic        turn;
    logic [8:0]  nid;
    logic [13:0] product;
    logic [13:0] product0;
    logic [13:0] product1;
    logic [30:0] c_init0;
    logic [30:0] c_init1;

    assign nid     = turn ? nid1 : nid0;
    assign product = (14'(sf) + 14'd1) * 14'({nid, 1'b1});

    always_ff @(posedge clk) begin
        if (rst) begin
            turn <= 1'b0;
        end else begin
            turn <= !turn;
        end
    end

    // Each product register is clocked on its own turn, as the hold did
    logic product0_clock;
    logic product1_clock;

    mud_clock_gate u_product0_gate (
        .clk     (clk),
        .en      (!turn),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (product0_clock)
    );

    mud_clock_gate u_product1_gate (
        .clk     (clk),
        .en      (turn),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (product1_clock)
    );

    always_ff @(posedge product0_clock) begin
        product0 <= product;
    end

    always_ff @(posedge product1_clock) begin
        product1 <= product;
    end

    assign c_init0 = {1'b0, product0, 15'd0, 1'b0};
    assign c_init1 = {1'b0, product1, 15'd0, 1'b1};

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    // x1 does not depend on the identity, so both sequences share it. gclk
    // runs only in a cycle of load or of a jump, so the last branch is step2.
    logic [30:0] x1;
    logic [30:0] x2_0;
    logic [30:0] x2_1;

    always_ff @(posedge gclk) begin
        if (load) begin
            x1   <= X1_START;
            x2_0 <= apply(X2_START, c_init0);
            x2_1 <= apply(X2_START, c_init1);
        end else if (step32) begin
            x1   <= apply(X1_STEP32, x1);
            x2_0 <= apply(X2_STEP32, x2_0);
            x2_1 <= apply(X2_STEP32, x2_1);
        end else if (step4) begin
            x1   <= apply(X1_STEP4, x1);
            x2_0 <= apply(X2_STEP4, x2_0);
            x2_1 <= apply(X2_STEP4, x2_1);
        end else begin
            x1   <= apply(X1_STEP2, x1);
            x2_0 <= apply(X2_STEP2, x2_0);
            x2_1 <= apply(X2_STEP2, x2_1);
        end
    end

    assign bits0 = x1[3:0] ^ x2_0[3:0];
    assign bits1 = x1[3:0] ^ x2_1[3:0];

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // Synthesis reads these checks as they were at release 1.1. The flow maps
    // the datapath with the assertions in place, and any change to the text
    // that it reads, even an unused declaration, changes the netlist. In
    // simulation every register starts at a random value and holds an
    // arbitrary one after a scan shift, so each check waits for a reset and
    // stands down while scan_en is high, which also clears its arming flag.
`ifdef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && load) begin
            assert (product0 == (14'(sf) + 14'd1) * 14'({nid0, 1'b1}));
            assert (product1 == (14'(sf) + 14'd1) * 14'({nid1, 1'b1}));
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst) begin
            assert (load || step32 || step4 || step2);
        end
    end
`else
    logic reset_seen = 1'b0;
    logic checking;

    always_ff @(posedge clk) begin
        if (scan_en) begin
            reset_seen <= 1'b0;
        end else if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    assign checking = reset_seen && !scan_en;

    always_ff @(posedge clk) begin
        if (checking && !rst && load) begin
            assert (product0 == (14'(sf) + 14'd1) * 14'({nid0, 1'b1}));
            assert (product1 == (14'(sf) + 14'd1) * 14'({nid1, 1'b1}));
        end
    end

    always_ff @(posedge gclk) begin
        if (checking && !rst) begin
            assert (load || step32 || step4 || step2);
        end
    end
`endif

endmodule
