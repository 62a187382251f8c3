// -----------------------------------------------------------------------------
// mud_lane.sv
// Projection and metric lane
// -----------------------------------------------------------------------------

module mud_lane (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  lane_run,
    input  logic                  ahead_load1,
    input  logic                  ahead_load2,
    input  logic                  issue_load,
    input  logic [3:0]            ahead_k,
    input  logic [127:0]          ahead_slope,
    input  logic [127:0]          ahead_amplitude,

    input  logic                  issue_valid,
    input  logic [95:0]           issue_re,
    input  logic                  issue_prb,
    input  logic                  issue_first,
    input  logic                  issue_count,

    input  logic [2:0][27:0]      penalty,
    output logic [21:0]           energy,
    output logic [1:0][2:0][31:0] metric_sum
);

    localparam logic [10:0] UNIT_QPSK  = 11'd1365;
    localparam logic [10:0] UNIT_16QAM = 11'd611;
    localparam logic [10:0] UNIT_64QAM = 11'd298;

    // -------------------------------------------------------------------------
    // Squares
    // -------------------------------------------------------------------------

    // Folded squarer: each cross product m[i] m[j] appears once, doubled.
    function automatic logic [17:0] square9(input logic [8:0] m);
        logic [17:0] sum;
        sum = '0;
        for (int i = 0; i < 9; i++) begin
            sum = sum + (18'(m[i]) << (2 * i));
            for (int j = i + 1; j < 9; j++) begin
                sum = sum + (18'(m[i] & m[j]) << (i + j + 1));
            end
        end
        return sum;
    endfunction

    function automatic logic [29:0] square15(input logic [14:0] m);
        logic [29:0] sum;
        sum = '0;
        for (int i = 0; i < 15; i++) begin
            sum = sum + (30'(m[i]) << (2 * i));
            for (int j = i + 1; j < 15; j++) begin
                sum = sum + (30'(m[i] & m[j]) << (i + j + 1));
            end
        end
        return sum;
    endfunction

    // A distance with bit 15 set is exactly 32768, whose square is 2^30, so
    // only the low 15 bits go through the squarer
    function automatic logic [31:0] square_distance(input logic [15:0] d);
        return {1'b0, d[15], square15(d[14:0])};
    endfunction

    // Square of a signed 10-bit value from its ones' complement magnitude
    function automatic logic [19:0] square_q(input logic signed [9:0] q);
        logic       negative;
        logic [8:0] m;
        negative = q[9];
        m        = q[8:0] ^ {9{negative}};
        return 20'(square9(m)) + (negative ? 20'({m, 1'b1}) : 20'd0);
    endfunction

    // Signed 10 x 12 product from five radix-4 Booth rows. Each row is the
    // multiplicand times -2 to 2, inverted when negative with the +1 in its
    // lowest column, and the constant 22'h2AB000 replaces the sign extensions.
    function automatic logic [21:0] multiply(input logic [9:0] a, input logic [11:0] b);
        logic [21:0] sum;
        logic [10:0] digits;
        logic [12:0] b_wide;
        logic        one;
        logic        two;
        logic        negative;
        logic [12:0] row;
        digits = {a, 1'b0};
        b_wide = {b[11], b};
        sum    = 22'h2AB000;
        for (int k = 0; k < 5; k++) begin
            one      = digits[2 * k + 1] ^ digits[2 * k];
            two      = (digits[2 * k + 2] & ~digits[2 * k + 1] & ~digits[2 * k])
                     | (~digits[2 * k + 2] & digits[2 * k + 1] & digits[2 * k]);
            negative = digits[2 * k + 2];
            row      = ((one ? b_wide : 13'd0) | (two ? {b_wide[11:0], 1'b0} : 13'd0)) ^ {13{negative}};
            sum      = sum + (22'({~row[12], row[11:0]}) << (2 * k)) + (22'(negative) << (2 * k));
        end
        return sum;
    endfunction

    // Kogge-Stone sum, written out because the default mapping of a wide add
    // is too slow for the accumulate cycle
    function automatic logic [33:0] prefix_sum(input logic [33:0] x, input logic [33:0] y);
        logic [33:0] generate_bits;
        logic [33:0] propagate_bits;
        logic [33:0] half_sum;
        half_sum       = x ^ y;
        generate_bits  = x & y;
        propagate_bits = half_sum;
        for (int span = 1; span < 34; span = span * 2) begin
            for (int i = 33; i >= span; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
            end
        end
        return half_sum ^ {generate_bits[32:0], 1'b0};
    endfunction

    // -------------------------------------------------------------------------
    // Clock gates
    // -------------------------------------------------------------------------

    logic       lane_clk;
    logic       slope_clk;
    logic       estimate_clk;
    logic       issue_clk;
    logic [1:0] sum_clk;
    logic       busy;
    logic [1:0] sum_enable;

    mud_clock_gate u_lane_gate (
        .clk     (clk),
        .en      (lane_run | busy),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (lane_clk)
    );

    mud_clock_gate u_slope_gate (
        .clk     (lane_clk),
        .en      (ahead_load1),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (slope_clk)
    );

    mud_clock_gate u_estimate_gate (
        .clk     (lane_clk),
        .en      (ahead_load2),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (estimate_clk)
    );

    mud_clock_gate u_issue_gate (
        .clk     (lane_clk),
        .en      (issue_load),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (issue_clk)
    );

    for (genvar p = 0; p < 2; p++) begin : g_sum_gate
        mud_clock_gate u_sum_gate (
            .clk     (lane_clk),
            .en      (sum_enable[p]),
            .rst     (rst),
            .scan_en (scan_en),
            .gclk    (sum_clk[p])
        );
    end

    // -------------------------------------------------------------------------
    // Slope term, ahead of the issue
    // -------------------------------------------------------------------------

    // B t(k) is built from two shifted copies of B, and t(k) < 0 for k < 6
    // negates both. The rounding constant absorbs the +1 of each negation.
    logic       t_negative;
    logic [2:0] t_index;
    logic [2:0] shift_a;
    logic [2:0] shift_b;
    logic       use_b;
    logic       subtract_b;

    always_comb begin
        t_negative = ahead_k < 4'd6;
        t_index    = t_negative ? 3'(ahead_k) : 3'(4'd11 - ahead_k);
        shift_a    = 3'd0;
        shift_b    = 3'd0;
        use_b      = 1'b0;
        subtract_b = 1'b0;
        case (t_index)
            3'd0: begin
                shift_a    = 3'd4;
                use_b      = 1'b1;
                subtract_b = 1'b1;
            end
            3'd1: begin
                shift_a = 3'd3;
                shift_b = 3'd2;
                use_b   = 1'b1;
            end
            3'd2: begin
                shift_a = 3'd3;
                use_b   = 1'b1;
            end
            3'd3: begin
                shift_a    = 3'd3;
                use_b      = 1'b1;
                subtract_b = 1'b1;
            end
            3'd4: begin
                shift_a = 3'd2;
            end
            default: begin
                shift_a = 3'd0;
            end
        endcase
    end

    logic [7:0][15:0] slope_term;

    for (genvar c = 0; c < 8; c++) begin : g_slope
        logic signed [15:0] b;
        logic signed [20:0] b_wide;
        logic        [20:0] term_a;
        logic        [20:0] term_b;
        logic               negate_b;
        logic               positive;
        logic        [4:0]  constant;
        logic signed [20:0] y;

        always_comb begin
            b        = ahead_slope[16 * c +: 16];
            b_wide   = 21'(b);
            negate_b = t_negative ^ subtract_b;
            positive = ~(b[15] ^ t_negative);
            term_a   = (b_wide <<< shift_a) ^ {21{t_negative}};
            term_b   = use_b ? ((b_wide <<< shift_b) ^ {21{negate_b}}) : 21'd0;
            constant = 5'd15
                     + 5'(t_negative)
                     + 5'(use_b & negate_b)
                     + 5'(positive);
            y        = signed'(term_a + term_b + 21'(constant));
        end

        always_ff @(posedge slope_clk) begin
            slope_term[c] <= 16'(y >>> 5);
        end
    end

    // -------------------------------------------------------------------------
    // Estimate, ahead of the issue
    // -------------------------------------------------------------------------

    logic [7:0][9:0] estimate;

    for (genvar c = 0; c < 8; c++) begin : g_estimate
        logic signed [16:0] f;
        logic               f_positive;
        logic signed [16:0] rounded;
        logic signed [10:0] scaled;
        logic signed [9:0]  saturated;

        always_comb begin
            f       = 17'(signed'(ahead_amplitude[16 * c +: 16])) + 17'(signed'(slope_term[c]));
            f_positive = ~f[16];
            rounded    = f + 17'sd31 + 17'(f_positive);
            scaled  = 11'(rounded >>> 6);
            if (scaled > 11'sd511) begin
                saturated = 10'sd511;
            end else if (scaled < -11'sd512) begin
                saturated = -10'sd512;
            end else begin
                saturated = 10'(scaled);
            end
        end

        always_ff @(posedge estimate_clk) begin
            estimate[c] <= saturated;
        end
    end

    // -------------------------------------------------------------------------
    // Issue stage: estimate and antenna energies
    // -------------------------------------------------------------------------

    logic [7:0][9:0] estimate_issue;
    logic        [3:0][19:0] antenna_energy;

    always_ff @(posedge issue_clk) begin
        estimate_issue <= estimate;
        for (int a = 0; a < 4; a++) begin
            antenna_energy[a] <= square_q(signed'(estimate[2 * a + 1])) + square_q(signed'(estimate[2 * a]));
        end
    end

    // -------------------------------------------------------------------------
    // Position tags, issue to accumulate
    // -------------------------------------------------------------------------

    logic [5:1] tag_valid;
    logic [5:1] tag_prb;
    logic [5:1] tag_first;
    logic [5:1] tag_count;

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[4:1], issue_valid};
        end
        tag_prb   <= {tag_prb[4:1], issue_prb};
        tag_first <= {tag_first[4:1], issue_first};
        tag_count <= {tag_count[4:1], issue_count};
    end

    assign busy = |tag_valid;

    // -------------------------------------------------------------------------
    // Stage 1: products and energy
    // -------------------------------------------------------------------------

    // Product order per antenna: qI yI, qQ yQ, qI yQ, qQ yI
    logic [3:0][3:0][21:0] product;
    logic        [21:0]           energy_sum;

    always_comb begin
        energy_sum = '0;
        for (int a = 0; a < 4; a++) begin
            energy_sum = energy_sum + 22'(antenna_energy[a]);
        end
    end

    always_ff @(posedge lane_clk) begin
        for (int a = 0; a < 4; a++) begin
            product[a][0] <= multiply(estimate_issue[2 * a + 1], issue_re[24 * a + 12 +: 12]);
            product[a][1] <= multiply(estimate_issue[2 * a],     issue_re[24 * a +: 12]);
            product[a][2] <= multiply(estimate_issue[2 * a + 1], issue_re[24 * a +: 12]);
            product[a][3] <= multiply(estimate_issue[2 * a],     issue_re[24 * a + 12 +: 12]);
        end
        energy <= energy_sum;
    end

    // -------------------------------------------------------------------------
    // Stage 2: projection and unit levels
    // -------------------------------------------------------------------------

    logic signed [23:0] projection_sum_i;
    logic signed [23:0] projection_sum_q;
    logic signed [23:0] projection_i;
    logic signed [23:0] projection_q;
    logic        [23:0] level_qpsk;
    logic        [22:0] level_16qam;
    logic        [21:0] level_64qam;

    always_comb begin
        projection_sum_i = '0;
        projection_sum_q = '0;
        for (int a = 0; a < 4; a++) begin
            projection_sum_i = projection_sum_i + 24'(signed'(product[a][0])) + 24'(signed'(product[a][1]));
            projection_sum_q = projection_sum_q + 24'(signed'(product[a][2])) - 24'(signed'(product[a][3]));
        end
    end

    always_ff @(posedge lane_clk) begin
        projection_i <= projection_sum_i;
        projection_q <= projection_sum_q;
        level_qpsk   <= 24'((33'(energy) * UNIT_QPSK + 33'd128) >> 8);
        level_16qam  <= 23'((33'(energy) * UNIT_16QAM + 33'd128) >> 8);
        level_64qam  <= 22'((33'(energy) * UNIT_64QAM + 33'd128) >> 8);
    end

    // -------------------------------------------------------------------------
    // Stage 3: slicers
    // -------------------------------------------------------------------------

    logic [1:0][23:0] magnitude;
    logic [1:0][24:0] reference_16qam;
    logic [1:0][24:0] reference_64qam;
    logic      [23:0] reference_qpsk;

    for (genvar x = 0; x < 2; x++) begin : g_slicer
        logic signed [23:0] z;
        logic        [23:0] u;
        logic        [24:0] l16;
        logic        [24:0] l64;
        logic        [24:0] u_wide;
        logic        [24:0] level16;
        logic        [24:0] level64;

        always_comb begin
            z      = (x == 0) ? projection_i : projection_q;
            u      = z[23] ? 24'(-z) : 24'(z);
            u_wide = 25'(u);
            l16    = 25'(level_16qam);
            l64    = 25'(level_64qam);

            if (u_wide < (l16 << 1)) begin
                level16 = l16;
            end else begin
                level16 = (l16 << 1) + l16;
            end

            if (u_wide < (l64 << 1)) begin
                level64 = l64;
            end else if (u_wide < (l64 << 2)) begin
                level64 = (l64 << 1) + l64;
            end else if (u_wide < (l64 << 2) + (l64 << 1)) begin
                level64 = (l64 << 2) + l64;
            end else begin
                level64 = (l64 << 3) - l64;
            end
        end

        always_ff @(posedge lane_clk) begin
            magnitude[x]       <= u;
            reference_16qam[x] <= level16;
            reference_64qam[x] <= level64;
        end
    end

    always_ff @(posedge lane_clk) begin
        reference_qpsk <= level_qpsk;
    end

    // -------------------------------------------------------------------------
    // Stage 4: rounded distances
    // -------------------------------------------------------------------------

    // Index: modulation (QPSK, 16QAM, 64QAM), then axis
    logic [2:0][1:0][15:0] distance;

    for (genvar m = 0; m < 3; m++) begin : g_distance
        for (genvar x = 0; x < 2; x++) begin : g_axis
            logic        [24:0] level;
            logic               negative;
            logic        [25:0] above;
            logic        [25:0] below;
            logic        [19:0] rounded;
            logic        [15:0] limit;

            // Both signs of the distance are rounded at once, and the compare
            // picks one, to keep a single adder on the path
            always_comb begin
                case (m)
                    0:       level = 25'(reference_qpsk);
                    1:       level = reference_16qam[x];
                    default: level = reference_64qam[x];
                endcase
                negative = 25'(magnitude[x]) < level;
                above    = 26'(magnitude[x]) - 26'(level) + 26'd32;
                below    = 26'(level) - 26'(magnitude[x]) + 26'd32;
                rounded  = 20'((negative ? below : above) >> 6);
                limit    = negative ? 16'd32768 : 16'd32767;
            end

            always_ff @(posedge lane_clk) begin
                distance[m][x] <= (rounded > 20'(limit)) ? limit : rounded[15:0];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stage 5: metrics
    // -------------------------------------------------------------------------

    logic [2:0][23:0] metric;

    always_ff @(posedge lane_clk) begin
        for (int m = 0; m < 3; m++) begin
            metric[m] <= 24'((33'(square_distance(distance[m][0])) + 33'(square_distance(distance[m][1]))) >> 8);
        end
    end

    // -------------------------------------------------------------------------
    // Stage 6: per-PRB accumulation
    // -------------------------------------------------------------------------

    // Both open PRBs share one adder per modulation. The sum register of the
    // item's PRB is the only one clocked, and the first item restarts it.
    assign sum_enable[0] = tag_valid[5] & ~tag_prb[5];
    assign sum_enable[1] = tag_valid[5] & tag_prb[5];

    logic [2:0][31:0] accumulated;
    logic [2:0][31:0] prb0_sum;
    logic [2:0][31:0] prb1_sum;

    for (genvar m = 0; m < 3; m++) begin : g_accumulate
        logic [31:0] previous;
        logic [23:0] addend;
        logic [33:0] save_sum;
        logic [32:0] majority;
        logic [33:0] save_carry;
        logic [33:0] total;

        always_comb begin
            previous       = tag_first[5] ? 32'd0 : (tag_prb[5] ? prb1_sum[m] : prb0_sum[m]);
            addend         = tag_count[5] ? metric[m] : 24'd0;
            save_sum       = 34'(previous) ^ 34'(addend) ^ 34'(penalty[m]);
            majority       = (33'(previous) & 33'(addend))
                           | (33'(previous) & 33'(penalty[m]))
                           | (33'(addend) & 33'(penalty[m]));
            save_carry     = {majority, 1'b0};
            total          = prefix_sum(save_sum, save_carry);
            accumulated[m] = (total[33:32] != 2'd0) ? 32'hFFFF_FFFF : total[31:0];
        end
    end

    always_ff @(posedge sum_clk[0]) begin
        prb0_sum <= accumulated;
    end

    always_ff @(posedge sum_clk[1]) begin
        prb1_sum <= accumulated;
    end

    assign metric_sum = {prb1_sum, prb0_sum};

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
    always_ff @(posedge lane_clk) begin
        if (!rst && tag_valid[4]) begin
            for (int m = 0; m < 3; m++) begin
                for (int x = 0; x < 2; x++) begin
                    assert (square_distance(distance[m][x]) == 32'(distance[m][x]) * 32'(distance[m][x]));
                end
            end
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

    always_ff @(posedge lane_clk) begin
        if (checking && !rst && tag_valid[4]) begin
            for (int m = 0; m < 3; m++) begin
                for (int x = 0; x < 2; x++) begin
                    assert (square_distance(distance[m][x]) == 32'(distance[m][x]) * 32'(distance[m][x]));
                end
            end
        end
    end
`endif

endmodule
