// Unit testbench of the laser bridge with resets of either side at many phases

module tb_foe_laser_bridge;

    // Clocks: clk at 941 time units, fab_clk near 4000 with a wandering phase
    logic clk = 1'b0;
    logic fab_clk = 1'b0;
    int   fab_wander = 20;

    always begin
        #470 clk = 1'b1;
        #471 clk = 1'b0;
    end

    always begin
        #(2000 + $urandom_range(0, 2 * fab_wander) - fab_wander) fab_clk = ~fab_clk;
    end

    // Reset pins through the reset synchronizers, as in the top level
    logic rst_n = 1'b0;
    logic fab_rst_n = 1'b0;
    logic rst;
    logic fab_rst;
    logic fab_rst_next;

    foe_reset_sync u_core_reset (
        .clk   (clk),
        .rst_n    (rst_n),
        .rst_next (),
        .rst      (rst)
    );

    foe_reset_sync u_fab_reset (
        .clk   (fab_clk),
        .rst_n    (fab_rst_n),
        .rst_next (fab_rst_next),
        .rst      (fab_rst)
    );

    // Device under test
    logic        las_req_valid = 1'b0;
    logic [63:0] las_req_data = '0;
    logic        las_req_ready;
    logic [31:0] las_data;
    logic        las_valid;
    logic        las_ready = 1'b0;

    foe_laser_bridge dut (
        .clk           (clk),
        .rst           (rst),
        .fab_clk       (fab_clk),
        .fab_rst       (fab_rst),
        .fab_rst_next  (fab_rst_next),
        .las_req_valid (las_req_valid),
        .las_req_data  (las_req_data),
        .las_req_ready (las_req_ready),
        .las_data      (las_data),
        .las_valid     (las_valid),
        .las_ready     (las_ready)
    );

    // Requests carry a running number; word1 is derived from word0 so a
    // transfer can never pair the words of two requests unnoticed
    function automatic logic [63:0] request_of(input int number);
        logic [31:0] word0;
        word0 = {16'hC0DE ^ 16'(number * 40503), 16'(number)};
        return {word0, ~{word0[15:0], word0[31:16]}};
    endfunction

    int      errors = 0;
    int      seed = 1;
    int      next_sequence = 1;
    int      written[$];
    time     written_time[$];
    time     last_reset_time = 0;
    time     reset_reach = 0;
    int      last_received = 0;
    int      received = 0;
    int      lost = 0;
    int      offered = 0;
    int      request_rate = 50;
    int      ready_rate = 50;
    logic    holding_ready = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endtask

    // Producer: a one-cycle request, dropped when the bridge is not ready
    always @(posedge clk) begin
        if (las_req_valid && las_req_ready) begin
            written.push_back(next_sequence);
            written_time.push_back($time);
            next_sequence++;
        end
        if (las_req_ready && rst) begin
            fail("bridge ready while the core side is in reset");
        end
        las_req_valid <= $urandom_range(1, 1000) <= request_rate;
        las_req_data <= request_of(next_sequence);
        offered += int'(las_req_valid);
    end

    // Consumer: checks whole pairs, order, and that every request came from the core
    logic        have_word0 = 1'b0;
    logic [31:0] word0;

    task automatic take_request(input logic [31:0] first, input logic [31:0] second);
        int number;
        int position;
        if ({first, second} !== request_of(int'(first[15:0]))) begin
            fail($sformatf("words %h %h do not form one request", first, second));
            return;
        end
        number = int'(first[15:0]);
        position = -1;
        for (int k = 0; k < written.size(); k++) begin
            if (written[k] == number) begin
                position = k;
            end
        end
        if (position < 0) begin
            fail($sformatf("request %0d was never made or was sent twice", number));
            return;
        end
        // Requests skipped over must have been dropped by a reset
        for (int k = 0; k < position; k++) begin
            if (written_time[0] > reset_reach) begin
                fail($sformatf("request %0d skipped without a reset", written[0]));
            end
            void'(written.pop_front());
            void'(written_time.pop_front());
            lost++;
        end
        void'(written.pop_front());
        void'(written_time.pop_front());
        last_received = number;
        received++;
    endtask

    always @(posedge fab_clk) begin
        if (fab_rst) begin
            have_word0 <= 1'b0;
        end else if (las_valid && las_ready) begin
            if (!have_word0) begin
                word0 <= las_data;
                have_word0 <= 1'b1;
            end else begin
                take_request(word0, las_data);
                have_word0 <= 1'b0;
            end
        end
        if (!holding_ready) begin
            las_ready <= $urandom_range(1, 100) <= ready_rate;
        end
    end

    // A started request must stay on the port until taken, whatever the core does
    logic [31:0] shown_data;
    logic        shown_valid = 1'b0;

    always @(posedge fab_clk) begin
        if (shown_valid && (!las_valid || las_data !== shown_data)) begin
            fail("las_valid or las_data changed before the transfer");
        end
        shown_valid <= las_valid && !las_ready && !fab_rst && !fab_rst_next;
        shown_data <= las_data;
    end

    // A request made shortly after a reset pin falls can still be lost to that
    // reset, until the reset has passed its synchronizer and the handshake
    task automatic core_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        last_reset_time = $time;
        if ($time + 5000 > reset_reach) begin
            reset_reach = $time + 5000;
        end
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic fab_reset(input int cycles);
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        last_reset_time = $time;
        if ($time + 20000 > reset_reach) begin
            reset_reach = $time + 20000;
        end
        repeat (cycles) @(negedge fab_clk);
        fab_rst_n = 1'b1;
    endtask

    // Offer one request in the first cycle the bridge can take it
    task automatic make_request();
        @(negedge clk);
        while (!las_req_ready) begin
            @(negedge clk);
        end
        las_req_valid = 1'b1;
        @(posedge clk);
    endtask

    // Wait until every request made since the last reset has been sent
    task automatic drain(input int limit);
        int waited;
        waited = 0;
        request_rate = 0;
        holding_ready = 1'b0;
        ready_rate = 100;
        while ((written.size() != 0 || have_word0 || las_valid) && waited < limit) begin
            @(posedge fab_clk);
            waited++;
        end
        repeat (20) @(posedge fab_clk);
        while (written.size() != 0) begin
            if (written_time[0] > reset_reach) begin
                fail($sformatf("request %0d never sent", written[0]));
            end
            void'(written.pop_front());
            void'(written_time.pop_front());
            lost++;
        end
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    initial begin
        int phase_step;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        wait_clk(10);
        rst_n = 1'b1;
        fab_rst_n = 1'b1;
        wait_clk(40);

        // Plain traffic, including a full FIFO
        request_rate = 30;
        ready_rate = 40;
        wait_clk(20000);
        drain(2000);
        $display("traffic: %0d received, %0d offered", received, offered);

        // Word 0 sent and las_ready low, then a core reset at stepped phases
        for (int step = 0; step < 24; step++) begin
            int before_received;
            before_received = received;
            request_rate = 0;
            holding_ready = 1'b1;
            las_ready = 1'b0;
            make_request();
            wait (las_valid);
            @(negedge fab_clk);
            las_ready = 1'b1;
            @(negedge fab_clk);
            las_ready = 1'b0;
            repeat (step % 4) @(negedge fab_clk);
            #(step * 167);
            core_reset(1 + step % 5);
            wait_clk(30);
            drain(2000);
            if (received != before_received + 1) begin
                fail("request cut by a core reset");
            end
        end
        $display("cut by core reset: %0d received, %0d lost", received, lost);

        // Both pointers at 1, then a core reset at many phases: nothing may follow
        for (int step = 0; step < 40; step++) begin
            int before_received;
            request_rate = 0;
            drain(2000);
            core_reset(2);
            wait_clk(100);
            make_request();
            drain(2000);
            before_received = received;
            #(step * 97);
            core_reset(1 + step % 4);
            wait_clk(200);
            if (received != before_received || las_valid) begin
                fail("a request appeared after a core reset with both pointers at 1");
            end
        end
        $display("pointers at 1: %0d received", received);

        // Pointers 3 and 2: request 2 waits on a stalled port with request 3
        // behind it, then short core resets; request 3 must never be sent
        for (int step = 0; step < 40; step++) begin
            int before_received;
            request_rate = 0;
            drain(2000);
            core_reset(2);
            wait_clk(100);
            before_received = received;
            holding_ready = 1'b1;
            las_ready = 1'b1;
            make_request();
            wait_clk(40);
            las_ready = 1'b0;
            make_request();
            wait_clk(40);
            make_request();
            wait_clk($urandom_range(0, 20));
            #(step * 53);
            core_reset(1 + step % 4);
            wait_clk(100);
            drain(4000);
            if (received != before_received + 2) begin
                fail($sformatf("%0d requests sent around a core reset with pointers 3 and 2, expected 2",
                               received - before_received));
            end
        end
        $display("pointers 3 and 2: %0d received, %0d lost", received, lost);

        // Random resets of either side and of both during traffic
        for (int step = 0; step < 300; step++) begin
            request_rate = $urandom_range(5, 200);
            ready_rate = $urandom_range(10, 100);
            holding_ready = 1'b0;
            fork
                begin
                    wait_clk($urandom_range(0, 300));
                    if ($urandom_range(0, 2) != 1) begin
                        core_reset($urandom_range(1, 6));
                    end
                end
                begin
                    wait_clk($urandom_range(0, 300));
                    if ($urandom_range(0, 2) != 0) begin
                        fab_reset($urandom_range(1, 3));
                    end
                end
            join
            wait_clk($urandom_range(0, 400));
            if (step % 10 == 9) begin
                drain(6000);
            end
        end
        drain(6000);
        $display("random resets: %0d received, %0d lost", received, lost);

        // The bridge takes requests again after all of this
        phase_step = received;
        request_rate = 50;
        ready_rate = 100;
        wait_clk(2000);
        drain(4000);
        if (received == phase_step) begin
            fail("no request passed after the reset tests");
        end

        if (errors == 0) begin
            $display("PASS tb_foe_laser_bridge seed %0d, %0d requests, %0d lost to resets", seed, received, lost);
        end else begin
            $display("FAIL tb_foe_laser_bridge seed %0d, %0d errors", seed, errors);
        end
        $finish;
    end

endmodule
