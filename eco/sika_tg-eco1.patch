--- a/rtl/sika_tg.v
+++ b/rtl/sika_tg.v
@@ -68,6 +68,8 @@
     wire        hs_write;
     wire        hs_done;
     wire        hs_error;
+    wire        hs_rdata_load;
+    wire        hs_rdata_clear;
     wire [31:0] hs_rdata;
     wire        clk_in_reset;
 
@@ -78,49 +80,56 @@
     wire        cmd_done;
     wire        cmd_error;
     wire [31:0] cmd_rdata;
+    wire        cmd_commit;
+    wire        slots_free;
 
     tg_apb u_apb (
-        .pclk         (pclk),
-        .prst_n       (pclk_rst_n),
-        .apb_psel     (apb_psel),
-        .apb_penable  (apb_penable),
-        .apb_pwrite   (apb_pwrite),
-        .apb_paddr    (apb_paddr),
-        .apb_pwdata   (apb_pwdata),
-        .apb_prdata   (apb_prdata),
-        .apb_pready   (apb_pready),
-        .apb_pslverr  (apb_pslverr),
-        .hs_start     (hs_start),
-        .hs_addr      (hs_addr),
-        .hs_wdata     (hs_wdata),
-        .hs_write     (hs_write),
-        .hs_done      (hs_done),
-        .hs_error     (hs_error),
-        .hs_rdata     (hs_rdata),
-        .clk_in_reset (clk_in_reset)
+        .pclk           (pclk),
+        .prst_n         (pclk_rst_n),
+        .apb_psel       (apb_psel),
+        .apb_penable    (apb_penable),
+        .apb_pwrite     (apb_pwrite),
+        .apb_paddr      (apb_paddr),
+        .apb_pwdata     (apb_pwdata),
+        .apb_prdata     (apb_prdata),
+        .apb_pready     (apb_pready),
+        .apb_pslverr    (apb_pslverr),
+        .hs_start       (hs_start),
+        .hs_addr        (hs_addr),
+        .hs_wdata       (hs_wdata),
+        .hs_write       (hs_write),
+        .hs_done        (hs_done),
+        .hs_error       (hs_error),
+        .hs_rdata_load  (hs_rdata_load),
+        .hs_rdata_clear (hs_rdata_clear),
+        .hs_rdata       (hs_rdata),
+        .clk_in_reset   (clk_in_reset)
     );
 
     tg_cdc_handshake u_cdc (
-        .pclk        (pclk),
-        .prst_n      (pclk_rst_n),
-        .p_start     (hs_start),
-        .p_addr      (hs_addr),
-        .p_wdata     (hs_wdata),
-        .p_write     (hs_write),
-        .p_done      (hs_done),
-        .p_error     (hs_error),
-        .p_rdata     (hs_rdata),
-        .p_clk_reset (clk_in_reset),
-        .clk         (clk),
-        .rst_n       (clk_rst_n),
-        .c_valid     (cmd_valid),
-        .c_addr      (cmd_addr),
-        .c_wdata     (cmd_wdata),
-        .c_write     (cmd_write),
-        .c_done      (cmd_done),
-        .c_error     (cmd_error),
-        .c_rdata     (cmd_rdata),
-        .scan_en     (scan_en)
+        .pclk          (pclk),
+        .prst_n        (pclk_rst_n),
+        .p_start       (hs_start),
+        .p_addr        (hs_addr),
+        .p_wdata       (hs_wdata),
+        .p_write       (hs_write),
+        .p_done        (hs_done),
+        .p_error       (hs_error),
+        .p_rdata_load  (hs_rdata_load),
+        .p_rdata_clear (hs_rdata_clear),
+        .p_rdata       (hs_rdata),
+        .p_clk_reset   (clk_in_reset),
+        .clk           (clk),
+        .rst_n         (clk_rst_n),
+        .c_valid       (cmd_valid),
+        .c_addr        (cmd_addr),
+        .c_wdata       (cmd_wdata),
+        .c_write       (cmd_write),
+        .c_done        (cmd_done),
+        .c_error       (cmd_error),
+        .c_commit      (cmd_commit),
+        .c_rdata       (cmd_rdata),
+        .scan_en       (scan_en)
     );
 
     // ------------------------------------------------------------------------
@@ -178,6 +187,8 @@
         .cmd_done         (cmd_done),
         .cmd_error        (cmd_error),
         .cmd_rdata        (cmd_rdata),
+        .cmd_commit       (cmd_commit),
+        .slots_free       (slots_free),
         .ctrl_write       (ctrl_write),
         .ctrl_enable      (ctrl_enable),
         .ctrl_swap        (ctrl_swap),
@@ -664,6 +675,23 @@
         end
     end
 
+    // Slot use of the partitions. cycle_arriving stands for their in_valid,
+    // which reads slot 0, and slots 1 and 2 are read in the two clocks after.
+    reg cycle_reading_1;
+    reg cycle_reading_2;
+
+    always @(posedge clk or negedge clk_rst_n) begin
+        if (!clk_rst_n) begin
+            cycle_reading_1 <= 1'b0;
+            cycle_reading_2 <= 1'b0;
+        end else begin
+            cycle_reading_1 <= cycle_arriving;
+            cycle_reading_2 <= cycle_reading_1;
+        end
+    end
+
+    assign slots_free = ~(cycle_arriving | cycle_reading_1 | cycle_reading_2);
+
     assign idle = empty & (history == 4'd0) & ~distribute & ~cycle_sent & ~cycle_arriving
                 & ~(|chan_busy);
 
--- a/rtl/tg_apb.v
+++ b/rtl/tg_apb.v
@@ -23,6 +23,8 @@
     output wire        hs_write,
     input  wire        hs_done,
     input  wire        hs_error,
+    input  wire        hs_rdata_load,
+    input  wire        hs_rdata_clear,
     input  wire [31:0] hs_rdata,
     input  wire        clk_in_reset
 );
@@ -76,13 +78,15 @@
                         end
                     end
 
-                ST_FORWARD:
+                ST_FORWARD: begin
+                    if (hs_rdata_load)
+                        apb_prdata <= (apb_pwrite | hs_rdata_clear) ? 32'd0 : hs_rdata;
                     if (hs_done) begin
                         state       <= ST_RESPONSE;
                         apb_pready  <= 1'b1;
                         apb_pslverr <= hs_error;
-                        apb_prdata  <= (apb_pwrite | hs_error) ? 32'd0 : hs_rdata;
                     end
+                end
 
                 default:
                     if (complete | ~apb_psel) begin
--- a/rtl/tg_cdc_handshake.v
+++ b/rtl/tg_cdc_handshake.v
@@ -11,6 +11,8 @@
     input  wire        p_write,
     output wire        p_done,
     output wire        p_error,
+    output wire        p_rdata_load,
+    output wire        p_rdata_clear,
     output wire [31:0] p_rdata,
     output wire        p_clk_reset,
 
@@ -23,6 +25,7 @@
     output reg         c_write,
     input  wire        c_done,
     input  wire        c_error,
+    input  wire        c_commit,
     input  wire [31:0] c_rdata,
 
     input  wire        scan_en
@@ -38,10 +41,14 @@
     reg        busy;
     reg [31:0] resp_rdata;
     reg        resp_error;
+    reg        landed;
+    reg        lost_1;
+    reg        lost_2;
 
     wire       ack_seen;
     wire       ready_seen;
     wire       clk_alive;
+    wire       landed_seen;
     wire       request_seen;
     wire       pclk_alive;
 
@@ -72,19 +79,44 @@
         .q     (clk_alive)
     );
 
+    tg_sync #(.RESET_VALUE(1'b0)) u_sync_landed (
+        .clk   (pclk),
+        .rst_n (prst_n),
+        .d     (landed),
+        .q     (landed_seen)
+    );
+
+    // Loss history. No reset is needed, because abandon reads it only with
+    // the request raised, and the launch that raises it needs loss low.
+    wire loss = ~clk_alive | ~ready_seen;
+
+    always @(posedge pclk) begin
+        lost_1 <= loss;
+        lost_2 <= lost_1;
+    end
+
     // A raised request is abandoned when the clk side is seen in reset or
     // not ready. The clk side stays not ready after a reset until the
     // request is low, so a reset pulse too short for the synchronizer
-    // cannot leave the request waiting for an acknowledge.
-    wire launch  = p_start & ~request & ~ack_seen & ready_seen & clk_alive;
-    wire finish  = request & ack_seen;
-    wire abandon = p_start & ~finish & (~clk_alive | (request & ~ready_seen));
+    // cannot leave the request waiting for an acknowledge. The decision
+    // waits two pclk cycles after the loss is first seen, by which time
+    // landed_seen shows the record, and a performed write ends with OKAY.
+    wire launch   = p_start & ~request & ~ack_seen & ready_seen & clk_alive & ~landed_seen;
+    wire finish   = request & ack_seen;
+    wire loss_met = p_start & ~finish & (~clk_alive | (request & ~ready_seen));
+    wire abandon  = loss_met & (~request | (lost_1 & lost_2));
 
     assign p_done      = finish | abandon;
-    assign p_error     = abandon | resp_error;
+    assign p_error     = abandon ? ~(request & landed_seen) : resp_error;
     assign p_rdata     = resp_rdata;
     assign p_clk_reset = ~clk_alive;
 
+    // Read data keeps its release-1.0 load, which also fires in the cycle
+    // of p_done and gives the same value there, so the data registers are
+    // left as they were by the metal-only change.
+    assign p_rdata_load  = finish | loss_met;
+    assign p_rdata_clear = loss_met | resp_error;
+
     always @(posedge pclk or negedge prst_n) begin
         if (!prst_n)
             request <= 1'b0;
@@ -141,8 +173,9 @@
     wire accept        = request_level & armed & ~acknowledge & ~busy;
 
     // An access whose request falls while it is under way was dropped by
-    // presetn. It completes without an acknowledge, which would otherwise
-    // answer the next request.
+    // presetn. It completes without an acknowledge once the clk side has
+    // seen the request low. One done before that raises the acknowledge for
+    // a single clock.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             settle      <= 3'd0;
@@ -175,6 +208,13 @@
         end
     end
 
+    // Record of a performed write. It has no reset, so that rst_n leaves it
+    // for the pclk side to read, and clears once the settled clk side sees
+    // the request low.
+    always @(posedge clk) begin
+        landed <= ~request_low & (landed | (c_commit & ~armed));
+    end
+
     // Command capture
     wire command_clk;
 
--- a/rtl/tg_regs.v
+++ b/rtl/tg_regs.v
@@ -13,6 +13,8 @@
     output wire        cmd_done,
     output wire        cmd_error,
     output wire [31:0] cmd_rdata,
+    output wire        cmd_commit,
+    input  wire        slots_free,
 
     // control and status
     output wire        ctrl_write,
@@ -225,4 +227,16 @@
     assign cmd_rdata = done_now ? local_rdata :
                        ram_busy ? ram_rdata   : {18'd0, chan_rdata};
 
+    // ------------------------------------------------------------------------
+    // Commit of a write
+    // ------------------------------------------------------------------------
+    // A partition status word is written at the third edge of the access,
+    // and a time-set fraction at the first edge from the fourth on that
+    // ends a clock in which the partition reads none of slots 0 to 2.
+    wire local_committed    = cmd_valid & ~is_channel & ~cmd_error;
+    wire status_committed   = cmd_addr[7] & (chan_wait >= 3'd2);
+    wire fraction_committed = ~cmd_addr[7] & (chan_wait >= 3'd3) & slots_free;
+
+    assign cmd_commit = cmd_write & (local_committed | status_committed | fraction_committed);
+
 endmodule
