module tb_upconv #(
    parameter int CIC_ORDER = 5
);

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        realign = 1'b0;
    logic        tx_active = 1'b0;
    logic        offset_binary = 1'b0;
    logic        hb_valid = 1'b0;
    logic [15:0] hb_re = '0;
    logic [15:0] hb_im = '0;
    logic [10:0] cfg_bb_period = 11'd1800;
    logic [31:0] cfg_nco_freq = '0;
    logic [15:0] dac_data;

    upconv #(
        .CIC_ORDER(CIC_ORDER)
    ) u_dut (
        .clk_i        (clk),
        .rst_i_n      (rst_n),
        .clk_q        (clk),
        .rst_q_n      (rst_n),
        .realign      (realign),
        .tx_active    (tx_active),
        .offset_binary(offset_binary),
        .cfg_bb_period(cfg_bb_period),
        .cfg_nco_freq (cfg_nco_freq),
        .hb_valid     (hb_valid),
        .hb_re        (hb_re),
        .hb_im        (hb_im),
        .dac_data     (dac_data)
    );

    always #5 clk = ~clk;

    // stimulus lines: cycle reset realign tx_active hb_valid hb_re hb_im bb_period nco_freq offset_binary
    // a listed cycle sets every field; an unlisted one drops reset, realign and hb_valid
    initial begin
        string stim_name;
        string out_name;
        int    cycles;
        int    stim;
        int    out;
        int    next_cycle;
        int    f_reset, f_realign, f_tx, f_valid, f_period;
        int    f_re, f_im;
        int    f_freq;
        int    f_offset;
        int    count;

        if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
        if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
        stim = $fopen(stim_name, "r");
        out = $fopen(out_name, "w");

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        count = $fscanf(stim, "%d %d %d %d %d %h %h %d %h %d\n", next_cycle, f_reset, f_realign, f_tx, f_valid,
                        f_re, f_im, f_period, f_freq, f_offset);
        if (count != 10) next_cycle = -1;
        for (int t = 0; t < cycles; t++) begin
            $fwrite(out, "%h\n", dac_data);
            realign = 1'b0;
            hb_valid = 1'b0;
            rst_n = 1'b1;
            if (t == next_cycle) begin
                rst_n = !f_reset[0];
                realign = f_realign[0];
                tx_active = f_tx[0];
                hb_valid = f_valid[0];
                hb_re = f_re[15:0];
                hb_im = f_im[15:0];
                cfg_bb_period = f_period[10:0];
                cfg_nco_freq = f_freq;
                offset_binary = f_offset[0];
                count = $fscanf(stim, "%d %d %d %d %d %h %h %d %h %d\n", next_cycle, f_reset, f_realign, f_tx, f_valid,
                                f_re, f_im, f_period, f_freq, f_offset);
                if (count != 10) next_cycle = -1;
            end
            @(negedge clk);
        end
        $fclose(out);
        $finish;
    end

endmodule
