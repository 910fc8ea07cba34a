// Unit testbench of the accumulator, peak and fit, driven at the FFT output
module tb_backend;

    logic clk;
    logic rst;

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // Stimulus fields, one cycle record or one configuration record per line
    logic         run;
    logic         fb_valid;
    logic [15:0]  fb_re;
    logic [15:0]  fb_im;
    logic [7:0]   fb_pos;
    logic         fb_pass;
    logic [2:0]   fb_carrier;
    logic         las_req_ready;
    logic [7:0]   cfg_period;
    logic [63:0]  cfg_weights;
    logic [23:0]  cfg_start_origin;
    logic [23:0]  cfg_start_spacing;
    logic [31:0]  cfg_target_origin;
    logic [31:0]  cfg_target_spacing;

    // Accumulator to peak
    logic         wb_valid;
    logic [2:0]   wb_carrier;
    logic [7:0]   wb_bin;
    logic [31:0]  wb_value;
    logic [3:0]   pair_done;
    logic         round_start;
    logic         pk_rd_en;
    logic [1:0]   pk_rd_bank;
    logic [7:0]   pk_rd_addr;
    logic [63:0]  pk_rd_data;

    // Peak to fit
    logic [23:0]  comb_origin;
    logic [23:0]  comb_spacing;
    logic         est_valid;
    logic [191:0] est_freq;
    logic [7:0]   est_zero;
    logic [7:0]   est_sat;
    logic         fit_div_start;
    logic [50:0]  fit_div_numerator_a;
    logic [50:0]  fit_div_numerator_b;
    logic [26:0]  fit_div_divisor;
    logic         fit_div_done;
    logic [23:0]  fit_div_quotient_a;
    logic [23:0]  fit_div_quotient_b;

    // Fit outputs
    logic [191:0] nco_word;
    logic         nco_valid;
    logic         las_req_valid;
    logic [63:0]  las_req_data;
    logic         las_drop;
    logic         fit_done;
    logic         no_fit;
    logic         single_fit;
    logic [23:0]  fit_origin;
    logic [23:0]  fit_spacing;

    foe_accumulator u_accumulator (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .run         (run),
        .fb_valid    (fb_valid),
        .fb_re       (fb_re),
        .fb_im       (fb_im),
        .fb_pos      (fb_pos),
        .fb_pass     (fb_pass),
        .fb_carrier  (fb_carrier),
        .cfg_period  (cfg_period),
        .wb_valid    (wb_valid),
        .wb_carrier  (wb_carrier),
        .wb_bin      (wb_bin),
        .wb_value    (wb_value),
        .pair_done   (pair_done),
        .round_start (round_start),
        .pk_rd_en    (pk_rd_en),
        .pk_rd_bank  (pk_rd_bank),
        .pk_rd_addr  (pk_rd_addr),
        .pk_rd_data  (pk_rd_data)
    );

    foe_peak u_peak (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (1'b0),
        .wb_valid            (wb_valid),
        .wb_carrier          (wb_carrier),
        .wb_bin              (wb_bin),
        .wb_value            (wb_value),
        .pair_done           (pair_done),
        .pk_rd_en            (pk_rd_en),
        .pk_rd_bank          (pk_rd_bank),
        .pk_rd_addr          (pk_rd_addr),
        .pk_rd_data          (pk_rd_data),
        .comb_origin         (comb_origin),
        .comb_spacing        (comb_spacing),
        .est_valid           (est_valid),
        .est_freq            (est_freq),
        .est_zero            (est_zero),
        .est_sat             (est_sat),
        .fit_div_start       (fit_div_start),
        .fit_div_numerator_a (fit_div_numerator_a),
        .fit_div_numerator_b (fit_div_numerator_b),
        .fit_div_divisor     (fit_div_divisor),
        .fit_div_done        (fit_div_done),
        .fit_div_quotient_a  (fit_div_quotient_a),
        .fit_div_quotient_b  (fit_div_quotient_b)
    );

    foe_fit u_fit (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (1'b0),
        .round_last_bin      (pair_done[3]),
        .est_valid           (est_valid),
        .est_freq            (est_freq),
        .est_zero            (est_zero),
        .cfg_weights         (cfg_weights),
        .cfg_target_origin   (cfg_target_origin),
        .cfg_target_spacing  (cfg_target_spacing),
        .cfg_start_origin    (cfg_start_origin),
        .cfg_start_spacing   (cfg_start_spacing),
        .comb_origin         (comb_origin),
        .comb_spacing        (comb_spacing),
        .nco_word            (nco_word),
        .nco_valid           (nco_valid),
        .las_req_valid       (las_req_valid),
        .las_req_data        (las_req_data),
        .las_req_ready       (las_req_ready),
        .las_drop            (las_drop),
        .fit_done            (fit_done),
        .no_fit              (no_fit),
        .single_fit          (single_fit),
        .fit_origin          (fit_origin),
        .fit_spacing         (fit_spacing),
        .fit_div_start       (fit_div_start),
        .fit_div_numerator_a (fit_div_numerator_a),
        .fit_div_numerator_b (fit_div_numerator_b),
        .fit_div_divisor     (fit_div_divisor),
        .fit_div_done        (fit_div_done),
        .fit_div_quotient_a  (fit_div_quotient_a),
        .fit_div_quotient_b  (fit_div_quotient_b)
    );

    // Event log, sampled just before each rising edge
    integer cycle = 0;
    integer log_file;

    always @(negedge clk) begin
        if (!rst) begin
            assert (!$isunknown({wb_valid, pair_done, round_start, pk_rd_en, est_valid, fit_div_start, fit_div_done,
                                 nco_valid, las_req_valid, las_drop, fit_done, no_fit, single_fit}))
                else $error("control output unknown after reset");
            if (wb_valid) begin
                $fdisplay(log_file, "W %0d %0d %0d %08x", cycle, wb_carrier, wb_bin, wb_value);
            end
            if (|pair_done) begin
                $fdisplay(log_file, "P %0d %0d", cycle, pair_done);
            end
            if (pk_rd_en && !run) begin
                $fdisplay(log_file, "K %0d %0d %02x", cycle, pk_rd_bank, pk_rd_addr);
            end
            if (round_start) begin
                $fdisplay(log_file, "R %0d", cycle);
            end
            if (u_accumulator.write_valid && run) begin
                $fdisplay(log_file, "B %0d %0d %02x %016x", cycle, u_accumulator.write_bank,
                          u_accumulator.write_address, {u_accumulator.write_odd, u_accumulator.write_even});
            end
            if (est_valid) begin
                $fdisplay(log_file, "E %0d %048x %02x %02x", cycle, est_freq, est_zero, est_sat);
            end
            if (nco_valid) begin
                $fdisplay(log_file, "N %0d %048x", cycle, nco_word);
            end
            if (las_req_valid) begin
                $fdisplay(log_file, "L %0d %016x %0d", cycle, las_req_data, las_req_ready);
            end
            if (las_drop) begin
                $fdisplay(log_file, "D %0d", cycle);
            end
            if (fit_done) begin
                $fdisplay(log_file, "F %0d %0d %0d %06x %06x", cycle, no_fit, single_fit, fit_origin, fit_spacing);
            end
        end
    end

    // Drive one record per cycle, changing inputs just after the rising edge
    integer       stimulus;
    integer       kind;
    logic [183:0] record;
    string        stimulus_path;
    string        log_path;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
            $fatal(1, "no +stimulus= given");
        end
        if (!$value$plusargs("log=%s", log_path)) begin
            $fatal(1, "no +log= given");
        end
        stimulus = $fopen(stimulus_path, "r");
        if (stimulus == 0) begin
            $fatal(1, "cannot open %s", stimulus_path);
        end
        log_file = $fopen(log_path, "w");

        rst = 1'b1;
        run = 1'b0;
        fb_valid = 1'b0;
        {fb_re, fb_im, fb_pos, fb_pass, fb_carrier} = '0;
        las_req_ready = 1'b1;
        {cfg_period, cfg_weights, cfg_start_origin, cfg_start_spacing, cfg_target_origin, cfg_target_spacing} = '0;

        repeat (4) @(posedge clk);
        #0.5 rst = 1'b0;

        while ($fscanf(stimulus, "%d %h\n", kind, record) == 2) begin
            if (kind == 1) begin
                {cfg_period, cfg_weights, cfg_start_origin, cfg_start_spacing, cfg_target_origin,
                 cfg_target_spacing} = record;
            end else begin
                {las_req_ready, run, fb_valid, fb_pass, fb_carrier, fb_pos, fb_re, fb_im} = record[46:0];
                @(posedge clk);
                #0.5 cycle = cycle + 1;
            end
        end

        $fdisplay(log_file, "X %0d", cycle);
        $fclose(log_file);
        $finish;
    end

endmodule
