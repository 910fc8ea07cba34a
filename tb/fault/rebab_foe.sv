// Stand-in top that corrupts one output of the real design (renamed rebab_foe_clean), chosen by +fault=N
module rebab_foe (
    input  logic         clk,
    input  logic         fab_clk,
    input  logic         rst_n,
    input  logic         fab_rst_n,
    input  logic [127:0] mon_tdata,
    input  logic [4:0]   mon_tuser,
    input  logic         mon_tvalid,
    input  logic         mon_tlast,
    output logic         mon_tready,
    output logic [191:0] nco_word,
    output logic         nco_valid,
    output logic [31:0]  ret_tdata,
    output logic         ret_tvalid,
    output logic         ret_tlast,
    input  logic         ret_tready,
    output logic [31:0]  las_data,
    output logic         las_valid,
    input  logic         las_ready,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);
    timeunit 1ns;
    timeprecision 1ps;

    logic         clean_tready;
    logic [191:0] clean_word;
    logic         clean_valid;
    logic [31:0]  clean_ret_data;
    logic         clean_ret_valid;
    logic         clean_ret_last;
    logic [31:0]  clean_las_data;
    logic         clean_las_valid;

    rebab_foe_clean u_clean (
        .clk        (clk),
        .fab_clk    (fab_clk),
        .rst_n      (rst_n),
        .fab_rst_n  (fab_rst_n),
        .mon_tdata  (mon_tdata),
        .mon_tuser  (mon_tuser),
        .mon_tvalid (mon_tvalid),
        .mon_tlast  (mon_tlast),
        .mon_tready (clean_tready),
        .nco_word   (clean_word),
        .nco_valid  (clean_valid),
        .ret_tdata  (clean_ret_data),
        .ret_tvalid (clean_ret_valid),
        .ret_tlast  (clean_ret_last),
        .ret_tready (ret_tready),
        .las_data   (clean_las_data),
        .las_valid  (clean_las_valid),
        .las_ready  (las_ready),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    int fault;
    initial begin
        if (!$value$plusargs("fault=%d", fault)) begin
            fault = 0;
        end
    end

    // Counts on the clean outputs, updated after each edge so that the bench samples the old value
    int     low_ready;
    int     high_ready;
    int     events;
    int     since_event;
    int     replies;
    int     waiting;
    int     since_release;
    logic   traffic;
    logic [191:0] word_before;
    logic [191:0] word_at_reset;

    initial begin
        low_ready = 0;
        high_ready = 0;
        events = 0;
        since_event = 0;
        replies = 0;
        waiting = 0;
        since_release = 0;
        traffic = 1'b0;
        word_before = '0;
        word_at_reset = '0;
    end

    always @(posedge clk) begin
        if (rst_n && clean_tready === 1'b0) low_ready <= low_ready + 1;
        if (rst_n && clean_tready === 1'b1) high_ready <= high_ready + 1;
        if (clean_valid === 1'b1) begin
            events <= events + 1;
            since_event <= 0;
        end else begin
            since_event <= since_event + 1;
        end
        if (events == 0 && clean_valid !== 1'b1) word_before <= clean_word;
        if (clean_ret_valid === 1'b1 && ret_tready === 1'b1) replies <= replies + 1;
        waiting <= (clean_ret_valid === 1'b1 && ret_tready === 1'b0) ? waiting + 1 : 0;
        since_release <= rst_n ? since_release + 1 : 0;
        if (since_release > 1000) traffic <= 1'b1;
        if (rst_n) word_at_reset <= clean_word;
    end

    // Monitor stream
    always_comb begin
        mon_tready = clean_tready;
        if (fault == 1 && low_ready == 300 && !clean_tready) mon_tready = 1'b1;
        if (fault == 2 && high_ready == 200 && clean_tready) mon_tready = 1'b0;
        if (fault == 13 && traffic && (!rst_n || since_release < 3)) mon_tready = 1'b1;
    end

    // NCO words
    always_comb begin
        nco_word = clean_word;
        nco_valid = clean_valid;
        if (fault == 3 && clean_valid && events == 1) nco_word[100] = !clean_word[100];
        if (fault == 4 && events == 1 && since_event == 0 && !clean_valid) nco_valid = 1'b1;
        if (fault == 5 && events == 1 && since_event == 100) nco_word[7] = !clean_word[7];
        if (fault == 6 && ((events == 0 && clean_valid) || (events == 1 && since_event < 1100))) begin
            nco_word = word_before;
            nco_valid = 1'b0;
        end
        if (fault == 6 && events == 1 && since_event == 1100 && !clean_valid) nco_valid = 1'b1;
        if (fault == 14 && (!rst_n || since_release < 6)) nco_word = word_at_reset;
        if (fault == 16 && since_release == 500) nco_word[40] = 1'bx;
        if (fault == 17 && events == 1 && since_event == 50) nco_valid = 1'b1;
    end

    // Return stream
    always_comb begin
        ret_tdata = clean_ret_data;
        ret_tvalid = clean_ret_valid;
        ret_tlast = clean_ret_last;
        if (fault == 7 && replies == 2) ret_tdata[0] = !clean_ret_data[0];
        if (fault == 8) ret_tlast = 1'b0;
        if (fault == 9 && waiting == 3) ret_tvalid = 1'b0;
        if (fault == 15 && traffic && rst_n && since_release < 3) ret_tvalid = 1'b1;
        if (fault == 18 && replies == 4) ret_tvalid = 1'b0;
    end

    // Laser port, counted on the fabric clock
    int   fab_edges;
    int   transfers;
    int   fab_waiting;
    logic fab_sync1;
    logic fab_sync2;

    initial begin
        fab_edges = 0;
        transfers = 0;
        fab_waiting = 0;
        fab_sync1 = 1'b0;
        fab_sync2 = 1'b0;
    end

    always @(posedge fab_clk) begin
        fab_edges <= fab_edges + 1;
        if (clean_las_valid === 1'b1 && las_ready === 1'b1) transfers <= transfers + 1;
        fab_waiting <= (clean_las_valid === 1'b1 && las_ready === 1'b0) ? fab_waiting + 1 : 0;
        fab_sync1 <= fab_rst_n;
        fab_sync2 <= fab_sync1;
    end

    always_comb begin
        las_data = clean_las_data;
        las_valid = clean_las_valid;
        if (fault == 10 && transfers == 2) las_data[3] = !clean_las_data[3];
        if (fault == 11 && fab_waiting == 5) las_valid = 1'b0;
        if (fault == 12 && !fab_sync2 && fab_edges > 100) las_valid = 1'b1;
        if (fault == 19 && transfers == 2) las_valid = 1'b0;
    end

endmodule
