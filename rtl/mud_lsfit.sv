// -----------------------------------------------------------------------------
// mud_lsfit.sv
// Windowed least-squares fit and estimate stream
// -----------------------------------------------------------------------------

module mud_lsfit (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         subframe_start,
    input  logic [6:0]   wk_count,
    // verilator lint_off UNUSEDSIGNAL
    // The window length is odd
    input  logic [2:0]   wk_window,
    // verilator lint_on UNUSEDSIGNAL

    input  logic         detect_done,
    input  logic [1:0]   ncand,
    input  logic [1:0]   cand_hyp0,
    input  logic [1:0]   cand_hyp1,

    output logic         fit_req,
    output logic [1:0]   fit_hyp,
    output logic [7:0]   fit_addr,
    input  logic [511:0] pilot_rdata,

    input  logic         lane_est_req,
    input  logic         lane_est_cand,
    input  logic [7:0]   lane_est_addr,
    output logic [1:0]   est_mem_ce,
    output logic [1:0]   est_mem_we,
    output logic [15:0]  est_mem_addr,
    output logic [127:0] est_mem_wdata,

    output logic         est_valid,
    input  logic         est_ready,
    output logic         est_last,
    output logic [1:0]   est_hyp,
    output logic [127:0] est_data,

    output logic [6:0]   fit_stored0,
    output logic [6:0]   fit_stored1,
    output logic         est_done
);

    // -------------------------------------------------------------------------
    // Candidate and PRB sequence
    // -------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        READ,
        SETTLE,
        POST
    } state_t;

    state_t     state;
    logic       candidate;
    logic [6:0] prb;
    logic [6:0] position;
    logic [6:0] end_position;
    logic       slot;
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] settle;
    logic [3:0] issue;
    logic       words_free;
    logic       read_last;
    logic       post_last;
    logic       prb_last;

    // Window of PRB i: lo = -low and hi = high, clipped at both edges
    logic [1:0] half;
    logic [6:0] next_prb;
    logic [6:0] room;
    logic [1:0] next_low;
    logic [1:0] next_high;

    assign half      = wk_window[2:1];
    assign room      = wk_count - 7'd1 - next_prb;
    assign next_low  = next_prb < 7'(half) ? next_prb[1:0] : half;
    assign next_high = room < 7'(half) ? room[1:0] : half;

    assign read_last = slot && position == end_position;
    assign post_last = issue == 4'd15;
    assign prb_last  = prb == wk_count - 7'd1;

    always_comb begin
        if (state == POST) begin
            next_prb = prb_last ? 7'd0 : prb + 7'd1;
        end else begin
            next_prb = 7'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            state          <= IDLE;
            candidate      <= 1'b0;
            prb            <= 7'd0;
            position       <= 7'd0;
            end_position   <= 7'd0;
            slot           <= 1'b0;
            low            <= 2'd0;
            high           <= 2'd0;
            settle         <= 2'd0;
            issue          <= 4'd0;
        end else begin
            unique case (state)
                IDLE: begin
                    if (detect_done && ncand != 2'd0) begin
                        state          <= READ;
                        candidate      <= 1'b0;
                        prb            <= 7'd0;
                        position       <= 7'd0;
                        end_position   <= 7'(next_high);
                        slot           <= 1'b0;
                        low            <= next_low;
                        high           <= next_high;
                    end
                end
                READ: begin
                    slot <= !slot;
                    if (slot) begin
                        position <= position + 7'd1;
                    end
                    if (read_last) begin
                        state  <= SETTLE;
                        settle <= 2'd2;
                    end
                end
                SETTLE: begin
                    if (settle != 2'd0) begin
                        settle <= settle - 2'd1;
                    end else if (words_free) begin
                        state <= POST;
                        issue <= 4'd0;
                    end
                end
                default: begin
                    issue <= issue + 4'd1;
                    if (post_last) begin
                        if (prb_last && (candidate || ncand == 2'd1)) begin
                            state <= IDLE;
                        end else begin
                            state        <= READ;
                            candidate    <= candidate || prb_last;
                            prb          <= next_prb;
                            position     <= next_prb - 7'(next_low);
                            end_position <= next_prb + 7'(next_high);
                            slot         <= 1'b0;
                            low          <= next_low;
                            high         <= next_high;
                        end
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Pilot reads
    // -------------------------------------------------------------------------

    logic [1:0] hyp;
    logic       read_first;
    logic       read_point;

    assign hyp        = candidate ? cand_hyp1 : cand_hyp0;
    assign read_first = !slot && position == prb - 7'(low);
    assign read_point = !slot && !read_first;

    // Tags follow each read to the data register two cycles later
    logic [1:0] tag_valid;
    logic [1:0] tag_first;
    logic [1:0] tag_point;
    logic       read_first_q;
    logic       read_point_q;
    logic [1:0] fit_hyp_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            fit_req   <= 1'b0;
            tag_valid <= 2'd0;
        end else begin
            fit_req   <= state == READ;
            tag_valid <= {tag_valid[0], fit_req};
        end
    end

    always_ff @(posedge clk) begin
        fit_hyp      <= hyp;
        fit_addr     <= {position, slot};
        read_first_q <= read_first;
        read_point_q <= read_point;
        tag_first    <= {tag_first[0], fit_req && read_first_q};
        tag_point    <= {tag_point[0], fit_req && read_point_q};
        fit_hyp_q    <= fit_hyp;
    end

    // -------------------------------------------------------------------------
    // Window sums
    // -------------------------------------------------------------------------

    // For each lane (antenna a, I or Q at word bits 16l + 15 to 16l) the window
    // gives S = sum of v and, by Horner's rule, U = sum of (hi - x) v, from
    // which both numerators follow with small coefficients
    logic [127:0]     pilot_word;
    logic [7:0][18:0] sum;
    logic [7:0][19:0] moment;
    logic             pilot_clock;
    logic             sums_clock;
    logic             moment_clock;

    mud_clock_gate u_pilot_gate (
        .clk     (clk),
        .en      (tag_valid[0]),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (pilot_clock)
    );

    always_ff @(posedge pilot_clock) begin
        pilot_word <= pilot_rdata[128 * fit_hyp_q +: 128];
    end

    mud_clock_gate u_sums_gate (
        .clk     (clk),
        .en      (tag_valid[1]),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (sums_clock)
    );

    // The moments change only on the first and point reads, so they take a
    // gate of their own and carry no hold multiplexer
    mud_clock_gate u_moment_gate (
        .clk     (clk),
        .en      (tag_first[1] | tag_point[1]),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (moment_clock)
    );

    always_ff @(posedge sums_clock) begin
        for (int l = 0; l < 8; l++) begin
            sum[l] <= (tag_first[1] ? 19'd0 : sum[l]) + 19'($signed(pilot_word[16 * l +: 16]));
        end
    end

    always_ff @(posedge moment_clock) begin
        for (int l = 0; l < 8; l++) begin
            moment[l] <= tag_first[1] ? 20'd0 : moment[l] + 20'($signed(sum[l]));
        end
    end

    // -------------------------------------------------------------------------
    // Numerators
    // -------------------------------------------------------------------------

    // Coefficients of S and U for A and B, by window (lo, hi)
    logic signed [4:0] coefficient_sum;
    logic signed [4:0] coefficient_moment;
    logic [1:0]        reciprocal;
    logic              word_b;

    assign word_b = issue[3];

    always_comb begin
        unique case ({low, high})
            4'b00_00: {coefficient_sum, coefficient_moment} = word_b ? {5'sd0, 5'sd0} : {5'sd1, 5'sd0};
            4'b00_01: {coefficient_sum, coefficient_moment} = word_b ? {5'sd1, -5'sd2} : {5'sd0, 5'sd1};
            4'b01_00: {coefficient_sum, coefficient_moment} = word_b ? {5'sd1, -5'sd2} : {5'sd1, -5'sd1};
            4'b01_01: {coefficient_sum, coefficient_moment} = word_b ? {5'sd3, -5'sd3} : {5'sd2, 5'sd0};
            4'b00_10: {coefficient_sum, coefficient_moment} = word_b ? {5'sd3, -5'sd3} : {-5'sd1, 5'sd3};
            4'b10_00: {coefficient_sum, coefficient_moment} = word_b ? {5'sd3, -5'sd3} : {5'sd5, -5'sd3};
            4'b01_10: {coefficient_sum, coefficient_moment} = word_b ? {5'sd6, -5'sd4} : {5'sd2, 5'sd2};
            4'b10_01: {coefficient_sum, coefficient_moment} = word_b ? {5'sd6, -5'sd4} : {5'sd8, -5'sd2};
            default:  {coefficient_sum, coefficient_moment} = word_b ? {5'sd10, -5'sd5} : {5'sd10, 5'sd0};
        endcase
        unique case (3'(low) + 3'(high))
            3'd0, 3'd1: reciprocal = 2'd0;
            3'd2:       reciprocal = 2'd1;
            3'd3:       reciprocal = 2'd2;
            default:    reciprocal = 2'd3;
        endcase
    end

    // Every coefficient above is the sum of two terms, each zero or a signed
    // power of two up to 8, so that the numerator is a sum of four shifted
    // lanes rather than two general products
    typedef struct packed {
        logic       enable;
        logic       negate;
        logic [1:0] shift;
    } term_t;

    localparam term_t NONE    = 4'b0000;
    localparam term_t PLUS_1  = 4'b1000;
    localparam term_t PLUS_2  = 4'b1001;
    localparam term_t PLUS_4  = 4'b1010;
    localparam term_t PLUS_8  = 4'b1011;
    localparam term_t MINUS_1 = 4'b1100;
    localparam term_t MINUS_2 = 4'b1101;
    localparam term_t MINUS_4 = 4'b1110;

    function automatic logic [7:0] split(input logic signed [4:0] coefficient);
        logic [7:0] parts;
        unique case (coefficient)
            -5'sd5:  parts = {MINUS_4, MINUS_1};
            -5'sd4:  parts = {MINUS_4, NONE};
            -5'sd3:  parts = {MINUS_4, PLUS_1};
            -5'sd2:  parts = {MINUS_2, NONE};
            -5'sd1:  parts = {MINUS_1, NONE};
            5'sd1:   parts = {PLUS_1, NONE};
            5'sd2:   parts = {PLUS_2, NONE};
            5'sd3:   parts = {PLUS_2, PLUS_1};
            5'sd5:   parts = {PLUS_4, PLUS_1};
            5'sd6:   parts = {PLUS_4, PLUS_2};
            5'sd8:   parts = {PLUS_8, NONE};
            5'sd10:  parts = {PLUS_8, PLUS_2};
            default: parts = {NONE, NONE};
        endcase
        return parts;
    endfunction

    function automatic logic signed [22:0] shifted(input logic signed [22:0] value, input term_t term);
        logic signed [22:0] moved;
        moved = value <<< term.shift;
        return term.enable ? moved ^ {23{term.negate}} : 23'sd0;
    endfunction

    term_t [3:0] terms;

    assign terms = {split(coefficient_sum), split(coefficient_moment)};

    // Issue: one lane per cycle, the eight lanes of A and then of B
    logic [18:0] lane_sum;
    logic [19:0] lane_moment;
    term_t [3:0] lane_terms;
    logic [2:0]  correction;
    logic [1:0]  reciprocal_1;
    logic [3:0]  valid_post;
    logic [3:0]  b_post;

    // Each stage of the post pipeline is clocked only for a lane in flight
    logic issue_clock;
    logic numerator_clock;
    logic product_clock;
    logic scaled_clock;

    mud_clock_gate u_issue_gate (
        .clk     (clk),
        .en      (state == POST),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (issue_clock)
    );

    mud_clock_gate u_numerator_gate (
        .clk     (clk),
        .en      (valid_post[0]),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (numerator_clock)
    );

    mud_clock_gate u_product_gate (
        .clk     (clk),
        .en      (valid_post[1]),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (product_clock)
    );

    mud_clock_gate u_scaled_gate (
        .clk     (clk),
        .en      (valid_post[2]),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (scaled_clock)
    );

    always_ff @(posedge issue_clock) begin
        lane_sum     <= sum[issue[2:0]];
        lane_moment  <= moment[issue[2:0]];
        lane_terms   <= terms;
        correction   <= 3'(terms[3].negate) + 3'(terms[2].negate) + 3'(terms[1].negate) + 3'(terms[0].negate);
        reciprocal_1 <= reciprocal;
    end

    // A negative term enters inverted, and the ones that complete the
    // negations are added together as the correction
    logic signed [22:0] numerator;
    logic [1:0]         reciprocal_2;

    always_ff @(posedge numerator_clock) begin
        numerator    <= shifted(23'($signed(lane_sum)), lane_terms[3])
                      + shifted(23'($signed(lane_sum)), lane_terms[2])
                      + shifted(23'($signed(lane_moment)), lane_terms[1])
                      + shifted(23'($signed(lane_moment)), lane_terms[0])
                      + 23'(correction);
        reciprocal_2 <= reciprocal_1;
    end

    // -------------------------------------------------------------------------
    // Multiply by R_D
    // -------------------------------------------------------------------------

    // R_D is 1311, 3277 or 10923, formed from N, 3N or 5N in three shifted
    // terms and an unshifted one. A window of one or two points has R_D =
    // 2^16. The unshifted term and the rounding constant 2^16 - sign(N) are
    // added a stage early, so that the product is a sum of four. The product
    // is within 2^33 in magnitude, so 34 bits hold it.
    logic signed [22:0] multiple;
    logic signed [33:0] low_term;
    logic [1:0]         reciprocal_3;

    always_ff @(posedge product_clock) begin
        logic signed [22:0] triple;
        logic signed [33:0] unshifted;
        triple = numerator + (numerator <<< 1);
        unique case (reciprocal_2)
            2'd0:    unshifted = 34'sd0;
            2'd1:    unshifted = 34'(triple);
            2'd2:    unshifted = 34'(numerator);
            default: unshifted = -34'(numerator);
        endcase
        unique case (reciprocal_2)
            2'd1:    multiple <= numerator + (numerator <<< 2);
            2'd2:    multiple <= triple;
            default: multiple <= numerator;
        endcase
        low_term     <= unshifted + 34'sd65536 - 34'(numerator[22]);
        reciprocal_3 <= reciprocal_2;
    end

    logic signed [33:0] term0;
    logic signed [33:0] term1;
    logic signed [33:0] term2;
    logic signed [16:0] scaled;

    always_comb begin
        unique case (reciprocal_3)
            2'd0: begin
                term0 = 34'(multiple) <<< 16;
                term1 = 34'd0;
                term2 = 34'd0;
            end
            2'd1: begin
                term0 = 34'(multiple) <<< 11;
                term1 = 34'(multiple) <<< 7;
                term2 = 34'(multiple) <<< 3;
            end
            2'd2: begin
                term0 = 34'(multiple) <<< 10;
                term1 = 34'(multiple) <<< 6;
                term2 = 34'(multiple) <<< 2;
            end
            default: begin
                term0 = 34'(multiple) <<< 10;
                term1 = 34'(multiple) <<< 8;
                term2 = 34'(multiple) <<< 5;
            end
        endcase
    end

    logic signed [33:0] product;

    assign product = term0 + term1 + term2 + low_term;

    always_ff @(posedge scaled_clock) begin
        scaled <= 17'(product >>> 17);
    end

    // -------------------------------------------------------------------------
    // Word assembly
    // -------------------------------------------------------------------------

    logic [15:0] result;

    assign result = scaled > 17'sd32767 ? 16'h7FFF : scaled < -17'sd32768 ? 16'h8000 : scaled[15:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_post <= 4'd0;
        end else begin
            valid_post <= {valid_post[2:0], state == POST};
        end
    end

    always_ff @(posedge clk) begin
        b_post <= {b_post[2:0], word_b};
    end

    logic [127:0] word_a;
    logic [127:0] word_b_data;
    logic         full_a;
    logic         full_b;
    logic [2:0]   lanes_in;
    logic [6:0]   word_prb;
    logic         word_candidate;
    logic [1:0]   word_hyp;
    logic         word_last;
    logic         hand_a;
    logic         hand_b;

    // The next PRB's lanes start only when both words of the last have left
    assign words_free = !full_a && !full_b && valid_post == 4'd0;

    // Word registers
    logic word_a_clock;
    logic word_b_clock;

    mud_clock_gate u_word_a_gate (
        .clk     (clk),
        .en      (valid_post[3] & !b_post[3]),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (word_a_clock)
    );

    mud_clock_gate u_word_b_gate (
        .clk     (clk),
        .en      (valid_post[3] & b_post[3]),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (word_b_clock)
    );

    always_ff @(posedge word_a_clock) begin
        word_a <= {result, word_a[127:16]};
    end

    always_ff @(posedge word_b_clock) begin
        word_b_data <= {result, word_b_data[127:16]};
    end

    always_ff @(posedge clk) begin
        if (state == SETTLE && settle == 2'd0 && words_free) begin
            word_prb       <= prb;
            word_candidate <= candidate;
            word_hyp       <= hyp;
            word_last      <= prb_last;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            full_a   <= 1'b0;
            full_b   <= 1'b0;
            lanes_in <= 3'd0;
        end else begin
            if (valid_post[3]) begin
                lanes_in <= lanes_in + 3'd1;
            end
            if (valid_post[3] && lanes_in == 3'd7 && !b_post[3]) begin
                full_a <= 1'b1;
            end else if (hand_a) begin
                full_a <= 1'b0;
            end
            if (valid_post[3] && lanes_in == 3'd7 && b_post[3]) begin
                full_b <= 1'b1;
            end else if (hand_b) begin
                full_b <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stream and SRAM writes
    // -------------------------------------------------------------------------

    // A word leaves to the output register and the write pipeline together,
    // when the output register is empty and no write is under way, so that
    // a stall on est_ready holds back both the stream and the stored count
    logic         write_valid_1;
    logic         write_valid_2;
    logic         write_b_1;
    logic         write_b_2;
    logic         write_candidate_1;
    logic         write_candidate_2;
    logic [7:0]   write_addr_1;
    logic [7:0]   write_addr_2;
    logic         handoff;
    logic         out_final;

    assign handoff = !est_valid && !write_valid_1 && !write_valid_2;
    assign hand_a  = handoff && full_a;
    assign hand_b  = handoff && full_b && !full_a;

    always_ff @(posedge clk) begin
        if (rst) begin
            est_valid <= 1'b0;
            est_last  <= 1'b0;
            est_done  <= 1'b0;
        end else begin
            est_done <= (est_valid && est_ready && out_final) || (state == IDLE && detect_done && ncand == 2'd0);
            if (hand_a || hand_b) begin
                est_valid <= 1'b1;
                est_last  <= hand_b && word_last;
            end else if (est_ready) begin
                est_valid <= 1'b0;
            end
        end
    end

    // Stream register
    logic stream_clock;

    mud_clock_gate u_stream_gate (
        .clk     (clk),
        .en      (hand_a | hand_b),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (stream_clock)
    );

    always_ff @(posedge stream_clock) begin
        est_data          <= hand_a ? word_a : word_b_data;
        est_hyp           <= word_hyp;
        out_final         <= hand_b && word_last && (word_candidate || ncand == 2'd1);
        write_addr_1      <= {word_prb, hand_b};
        write_b_1         <= hand_b;
        write_candidate_1 <= word_candidate;
    end

    // The estimate SRAMs sit far from the fit, so the write is registered
    // twice, in est_data and in est_mem_wdata. A word is handed off only when
    // no write is under way, so est_data holds it until the write is done
    // and est_mem_wdata takes it on the edge after the handoff. A lane read
    // of the same SRAM wins and the write waits.
    logic [1:0] lane_select;
    logic [1:0] write_select;

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            write_valid_1 <= 1'b0;
            write_valid_2 <= 1'b0;
        end else begin
            write_valid_1 <= hand_a || hand_b;
            if (write_valid_1) begin
                write_valid_2 <= 1'b1;
            end else if (write_select != 2'd0) begin
                write_valid_2 <= 1'b0;
            end
        end
    end

    logic write_clock;

    mud_clock_gate u_write_gate (
        .clk     (clk),
        .en      (write_valid_1),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (write_clock)
    );

    always_ff @(posedge write_clock) begin
        est_mem_wdata     <= est_data;
        write_addr_2      <= write_addr_1;
        write_b_2         <= write_b_1;
        write_candidate_2 <= write_candidate_1;
    end

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            lane_select[c]           = lane_est_req && lane_est_cand == c[0];
            write_select[c]          = write_valid_2 && write_candidate_2 == c[0] && !lane_select[c];
            est_mem_ce[c]            = lane_select[c] || write_select[c];
            est_mem_we[c]            = write_select[c];
            est_mem_addr[8 * c +: 8] = lane_select[c] ? lane_est_addr : write_addr_2;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            fit_stored0 <= 7'd0;
            fit_stored1 <= 7'd0;
        end else begin
            if (write_select[0] && write_b_2) begin
                fit_stored0 <= fit_stored0 + 7'd1;
            end
            if (write_select[1] && write_b_2) begin
                fit_stored1 <= fit_stored1 + 7'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // Synthesis reads these checks as they were at release 1.1. The flow maps
    // the datapath with the assertions in place, and any change to the text
    // that it reads, even an unused declaration, changes the netlist. In
    // simulation every register starts at a random value and holds an
    // arbitrary one after a scan shift, so each check waits for a reset and
    // stands down while scan_en is high, which also clears its arming flag.

    // The window sums, the numerator and the product are sized for pilot
    // sums within 24576 in magnitude (six despread values of at most 4096)
`ifdef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && tag_valid[1]) begin
            for (int l = 0; l < 8; l++) begin
                assert (16'(pilot_word[16 * l +: 16] + 16'd24576) <= 16'd49152);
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

    always_ff @(posedge clk) begin
        if (checking && !rst && tag_valid[1]) begin
            for (int l = 0; l < 8; l++) begin
                assert (16'(pilot_word[16 * l +: 16] + 16'd24576) <= 16'd49152);
            end
        end
    end
`endif

endmodule
