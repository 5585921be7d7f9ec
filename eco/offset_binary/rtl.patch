diff -ruN a/rtl/exc_core.sv b/rtl/exc_core.sv
--- a/rtl/exc_core.sv
+++ b/rtl/exc_core.sv
@@ -111,6 +111,7 @@
 
     // registers
     logic        cfg_tx_en;
+    logic        cfg_offset_binary;
     logic        cfg_mode_b;
     logic [2:0]  cfg_occ;
     logic [1:0]  cfg_msc_qam;
@@ -189,6 +190,7 @@
         .st_aligned       (st_aligned),
         .tx_active        (tx_active),
         .cfg_tx_en        (cfg_tx_en),
+        .cfg_offset_binary(cfg_offset_binary),
         .cfg_mode_b       (cfg_mode_b),
         .cfg_occ          (cfg_occ),
         .cfg_msc_qam      (cfg_msc_qam),
@@ -475,6 +477,7 @@
         .rst_q_n       (unit_rst_n[GROUP_UPCONV_Q]),
         .realign       (realign),
         .tx_active     (tx_active),
+        .offset_binary (cfg_offset_binary),
         .cfg_bb_period (cfg_bb_period),
         .cfg_nco_freq  (cfg_nco_freq),
         .hb_valid      (hb_valid),
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -16,6 +16,7 @@
   input  logic        st_aligned,
   input  logic        tx_active,
   output logic        cfg_tx_en,
+  output logic        cfg_offset_binary,
   output logic        cfg_mode_b,
   output logic [2:0]  cfg_occ,
   output logic [1:0]  cfg_msc_qam,
@@ -169,6 +170,7 @@
 
   // register file
   logic        tx_en;
+  logic        offset_binary;
   logic [8:0]  tx_mode_written;
   logic [8:0]  tx_mode_active;
   logic [8:0]  tx_mode_next;
@@ -203,6 +205,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_en <= 1'b0;
+      offset_binary <= 1'b0;
       tx_mode_written <= TX_MODE_RESET;
       tx_mode_active <= TX_MODE_RESET;
       bb_period <= BB_PERIOD_RESET;
@@ -214,6 +217,7 @@
     end else begin
       if (write_ctrl) begin
         tx_en <= wr_data[0];
+        offset_binary <= wr_data[1];
       end
       if (write_tx_mode) begin
         tx_mode_written <= wr_data[8:0];
@@ -281,7 +285,7 @@
   always_comb begin
     case (req_addr)
       ADDR_CHIP_ID:   read_value = CHIP_ID;
-      ADDR_CTRL:      read_value = {31'd0, tx_en};
+      ADDR_CTRL:      read_value = {30'd0, offset_binary, tx_en};
       ADDR_TX_MODE:   read_value = {23'd0, tx_mode_written};
       ADDR_BB_PERIOD: read_value = {21'd0, bb_period};
       ADDR_NCO_FREQ:  read_value = nco_freq;
@@ -312,6 +316,7 @@
   assign prot_field    = tx_mode_active[8:7];
 
   assign cfg_tx_en     = tx_en;
+  assign cfg_offset_binary = offset_binary;
   assign cfg_mode_b    = tx_mode_active[0];
   assign cfg_occ       = (occ_field > 3'd5) ? 3'd5 : occ_field;
   assign cfg_msc_qam   = (msc_qam_field == 2'd3) ? 2'd2 : msc_qam_field;
diff -ruN a/rtl/upconv.sv b/rtl/upconv.sv
--- a/rtl/upconv.sv
+++ b/rtl/upconv.sv
@@ -7,6 +7,7 @@
     input  logic        rst_q_n,
     input  logic        realign,
     input  logic        tx_active,
+    input  logic        offset_binary,
     input  logic [10:0] cfg_bb_period,
     input  logic [31:0] cfg_nco_freq,
     input  logic        hb_valid,
@@ -136,7 +137,8 @@
         if (!rst_i_n) begin
             dac_data <= '0;
         end else begin
-            dac_data <= hold_zero ? 16'h0000 : sample;
+            // offset binary: bit 15 inverted, the zeros of idle included
+            dac_data <= (hold_zero ? 16'h0000 : sample) ^ {offset_binary, 15'd0};
         end
     end
 
