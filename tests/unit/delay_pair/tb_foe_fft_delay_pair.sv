// Unit testbench of the stage-0 delay pair against two plain delays

module tb_foe_fft_delay_pair #(
    parameter int FIRST_DEPTH   = 128,
    parameter int SECOND_DEPTH  = 64,
    // Self-test overrides, zero and -1 keep the module's own values
    parameter int FIRST_WORDS   = 0,
    parameter int SECOND_WORDS  = 0,
    parameter int SECOND_PARITY = -1
);

    logic clk = 1'b0;

    always #5 clk = ~clk;

    // Run gate
    // The bench changes run only at the falling edge, so it is steady over every high phase and
    // the AND below makes a clean gated clock without a latch.
    logic run = 1'b0;
    logic rst = 1'b1;
    logic gclk;

    assign gclk = clk & run;

    // Device under test
    logic [31:0] first_in = '0;
    logic [31:0] second_in = '0;
    logic [31:0] first_feedback;
    logic [31:0] second_feedback;

    localparam bit Override = FIRST_WORDS != 0 || SECOND_WORDS != 0 || SECOND_PARITY >= 0;

    generate
        if (Override) begin : g_override
            localparam int FirstWords = FIRST_WORDS != 0 ? FIRST_WORDS : FIRST_DEPTH / 2 - 1;
            localparam int SecondWords = SECOND_WORDS != 0 ? SECOND_WORDS : SECOND_DEPTH / 2 - 1;
            localparam bit SecondParity = SECOND_PARITY >= 0 ? SECOND_PARITY[0] : 1'b1;

            foe_fft_delay_pair #(
                .FIRST_DEPTH   (FIRST_DEPTH),
                .SECOND_DEPTH  (SECOND_DEPTH),
                .FIRST_WORDS   (FirstWords),
                .SECOND_WORDS  (SecondWords),
                .SECOND_PARITY (SecondParity)
            ) dut (
                .clk                (clk),
                .gclk               (gclk),
                .rst                (rst),
                .run                (run),
                .first_in_re        (first_in[31:16]),
                .first_in_im        (first_in[15:0]),
                .second_in_re       (second_in[31:16]),
                .second_in_im       (second_in[15:0]),
                .first_feedback_re  (first_feedback[31:16]),
                .first_feedback_im  (first_feedback[15:0]),
                .second_feedback_re (second_feedback[31:16]),
                .second_feedback_im (second_feedback[15:0])
            );
        end else begin : g_default
            foe_fft_delay_pair #(
                .FIRST_DEPTH  (FIRST_DEPTH),
                .SECOND_DEPTH (SECOND_DEPTH)
            ) dut (
                .clk                (clk),
                .gclk               (gclk),
                .rst                (rst),
                .run                (run),
                .first_in_re        (first_in[31:16]),
                .first_in_im        (first_in[15:0]),
                .second_in_re       (second_in[31:16]),
                .second_in_im       (second_in[15:0]),
                .first_feedback_re  (first_feedback[31:16]),
                .first_feedback_im  (first_feedback[15:0]),
                .second_feedback_re (second_feedback[31:16]),
                .second_feedback_im (second_feedback[15:0])
            );
        end
    endgenerate

    // Reference delays
    // Index 0 holds the sample of the last run cycle. A reset clears every valid bit, so only
    // samples given after the last reset are ever judged.
    logic [31:0] first_line [FIRST_DEPTH];
    logic        first_valid [FIRST_DEPTH];
    logic [31:0] second_line [SECOND_DEPTH];
    logic        second_valid [SECOND_DEPTH];

    initial begin
        for (int i = 0; i < FIRST_DEPTH; i++) begin
            first_line[i] = '0;
            first_valid[i] = 1'b0;
        end
        for (int i = 0; i < SECOND_DEPTH; i++) begin
            second_line[i] = '0;
            second_valid[i] = 1'b0;
        end
    end

    task automatic shift_reference();
        for (int i = FIRST_DEPTH - 1; i > 0; i--) begin
            first_line[i] = first_line[i - 1];
            first_valid[i] = first_valid[i - 1] && !rst;
        end
        first_line[0] = first_in;
        first_valid[0] = !rst;

        for (int i = SECOND_DEPTH - 1; i > 0; i--) begin
            second_line[i] = second_line[i - 1];
            second_valid[i] = second_valid[i - 1] && !rst;
        end
        second_line[0] = second_in;
        second_valid[0] = !rst;
    endtask

    // Counters
    int cycles = 0;
    int run_cycles = 0;
    int stall_cycles = 0;
    int first_compared = 0;
    int second_compared = 0;
    int held = 0;
    int resets = 0;
    int errors = 0;

    // Comparison
    // It is made 1 ns before the rising edge, after run and the inputs of this cycle have settled,
    // so an output that follows run or an input without a register is caught as well.
    logic [31:0] last_first = '0;
    logic [31:0] last_second = '0;
    logic        last_stall = 1'b0;

    task automatic report(string what);
        errors++;
        if (errors <= 10) begin
            $display("mismatch %s at cycle %0d, run cycle %0d", what, cycles, run_cycles);
        end
    endtask

    task automatic check_outputs();
        if (first_valid[FIRST_DEPTH - 1]) begin
            first_compared += run;
            if (first_feedback !== first_line[FIRST_DEPTH - 1]) begin
                report($sformatf("first: got %08h, expected %08h", first_feedback, first_line[FIRST_DEPTH - 1]));
            end
        end
        if (second_valid[SECOND_DEPTH - 1]) begin
            second_compared += run;
            if (second_feedback !== second_line[SECOND_DEPTH - 1]) begin
                report($sformatf("second: got %08h, expected %08h", second_feedback,
                                 second_line[SECOND_DEPTH - 1]));
            end
        end

        // Held across the last edge if that edge was a stall, judged or not
        if (last_stall) begin
            held++;
            if (first_feedback !== last_first || second_feedback !== last_second) begin
                report($sformatf("hold: %08h %08h after a stall edge, %08h %08h before it", first_feedback,
                                 second_feedback, last_first, last_second));
            end
        end
        last_first = first_feedback;
        last_second = second_feedback;
        last_stall = !run;
    endtask

    // One clock cycle
    // Stall cycles get new random inputs as well, which the delays must ignore.
    task automatic cycle(logic run_value, logic rst_value);
        logic [31:0] first_next;
        logic [31:0] second_next;

        @(negedge clk);
        first_next = $urandom();
        second_next = $urandom();
        if (run_value) begin
            first_next[0] ^= first_next == first_in;
            second_next[0] ^= second_next == second_in;
        end
        run = run_value;
        rst = rst_value;
        first_in = first_next;
        second_in = second_next;

        #4;
        check_outputs();
        cycles++;
        if (run_value) begin
            run_cycles++;
            shift_reference();
        end else begin
            stall_cycles++;
        end
    endtask

    task automatic reset_for(int length);
        for (int k = 0; k < length; k++) begin
            cycle(1'b1, 1'b1);
        end
        resets++;
    endtask

    // Stall pattern
    // A segment of run cycles has one stall density. Odd and even stall lengths are both drawn,
    // because a delay that pairs samples must not lose its parity across a stop.
    int stall_percent;
    int stall_shortest;
    int stall_longest;
    string pattern;

    task automatic pick_pattern();
        case ($urandom_range(0, 6))
            0: begin pattern = "back-to-back"; stall_percent = 0;   stall_shortest = 1;  stall_longest = 1;   end
            1: begin pattern = "sparse";       stall_percent = 5;   stall_shortest = 1;  stall_longest = 2;   end
            2: begin pattern = "dense";        stall_percent = 50;  stall_shortest = 1;  stall_longest = 3;   end
            3: begin pattern = "alternate";    stall_percent = 100; stall_shortest = 1;  stall_longest = 1;   end
            4: begin pattern = "mixed";        stall_percent = 30;  stall_shortest = 1;  stall_longest = 9;   end
            5: begin pattern = "mostly idle";  stall_percent = 90;  stall_shortest = 2;  stall_longest = 12;  end
            default: begin pattern = "long";   stall_percent = 2;   stall_shortest = 40; stall_longest = 700; end
        endcase
    endtask

    // Main sequence
    int seed = 1;
    int total = 20000;
    int middle_resets = 6;
    int reset_at [$];

    initial begin
        int segment_left;
        int pattern_count [string];

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($value$plusargs("run_cycles=%d", total));
        void'($value$plusargs("resets=%d", middle_resets));
        void'($urandom(seed));

        // Reset points in run cycles, a third of them followed by another before the delays fill
        for (int k = 0; k < middle_resets; k++) begin
            int at;
            at = $urandom_range(FIRST_DEPTH, total - 2 * FIRST_DEPTH);
            reset_at.push_back(at);
            if ($urandom_range(0, 2) == 0) begin
                reset_at.push_back(at + $urandom_range(1, FIRST_DEPTH));
            end
        end
        reset_at.sort();

        reset_for(2);

        segment_left = 0;
        while (run_cycles < total) begin
            if (segment_left == 0) begin
                pick_pattern();
                pattern_count[pattern]++;
                segment_left = $urandom_range(20, 400);
            end
            segment_left--;

            if ($urandom_range(1, 100) <= stall_percent) begin
                repeat ($urandom_range(stall_shortest, stall_longest)) begin
                    cycle(1'b0, 1'b0);
                end
            end

            // Reset, then a short stall or a run cycle at once
            if (reset_at.size() != 0 && run_cycles >= reset_at[0]) begin
                void'(reset_at.pop_front());
                reset_for($urandom_range(1, 3));
                if ($urandom_range(0, 1) == 0) begin
                    repeat ($urandom_range(1, 5)) begin
                        cycle(1'b0, 1'b0);
                    end
                end
            end

            cycle(1'b1, 1'b0);
        end

        // Last stall, ended by one more run cycle
        repeat ($urandom_range(1, 50)) begin
            cycle(1'b0, 1'b0);
        end
        cycle(1'b1, 1'b0);

        $display("patterns: %0d back-to-back, %0d sparse, %0d dense, %0d alternate, %0d mixed, %0d mostly idle, %0d long",
                 pattern_count["back-to-back"], pattern_count["sparse"], pattern_count["dense"], pattern_count["alternate"],
                 pattern_count["mixed"], pattern_count["mostly idle"], pattern_count["long"]);
        $display("%0d cycles, %0d run cycles, %0d stall cycles, %0d resets", cycles, run_cycles, stall_cycles,
                 resets);
        $display("compared: %0d first samples, %0d second samples, %0d cycles held after a stall edge",
                 first_compared, second_compared, held);

        // A run that compared little proves nothing
        if (first_compared < total / 2 || second_compared < total / 2 || held == 0) begin
            $display("FAIL tb_foe_fft_delay_pair seed %0d: too few comparisons", seed);
        end else if (errors != 0) begin
            $display("FAIL tb_foe_fft_delay_pair seed %0d: %0d mismatches", seed, errors);
        end else begin
            $display("PASS tb_foe_fft_delay_pair seed %0d: %0d + %0d samples compared, %0d held", seed,
                     first_compared, second_compared, held);
        end
        $finish;
    end

    // Watchdog
    // The long pattern averages 7.4 stall cycles a run cycle, so 40 cycles a run cycle is ample.
    initial begin
        #1;
        repeat (total * 40 + 10000) begin
            @(posedge clk);
        end
        $display("FAIL tb_foe_fft_delay_pair seed %0d: time-out at cycle %0d", seed, cycles);
        $finish;
    end

endmodule
