Evidence periods: a moved finger no longer opens a period (design review finding L1).
Applied with patch -p1 to a copy of the release 1.1 sources.

diff --git a/rtl/block_seq.v b/rtl/block_seq.v
index acdce62..880857d 100644
--- a/rtl/block_seq.v
+++ b/rtl/block_seq.v
@@ -16,7 +16,6 @@ module block_seq #(
     input  wire [2:0] cfg_window,
     input  wire [4:0] cfg_evidence,
     input  wire       commit_apply,
-    input  wire       finger_moved,
     input  wire       code_ready,
     input  wire       fht_busy,
     input  wire       energy_busy,
@@ -288,14 +287,15 @@ module block_seq #(
     endgenerate
 
     // Evidence period of whole windows, decided in the block start cycle, where the register file
-    // applies a commit and the estimator compares the delays
+    // applies a commit. A moved finger opens no period: the sums stay valid across it, and a searcher
+    // that moves fingers more often than a period lasts would otherwise keep every period from closing.
     reg       period_open;
     reg       period_last;
     reg       win_last;
     reg [2:0] win_len;
     reg [2:0] window_position;
 
-    wire       period_first = period_open || run_dropped || commit_apply || finger_moved;
+    wire       period_first = period_open || run_dropped || commit_apply;
     wire [2:0] window_used = period_first ? window_length : win_len;
     wire [4:0] evidence_used = period_first ? cfg_evidence : period_evidence;
     wire [2:0] position_now = period_first ? 3'd1 : window_position + 3'd1;
diff --git a/rtl/chan_est.v b/rtl/chan_est.v
index ca27e0b..4eafc99 100644
--- a/rtl/chan_est.v
+++ b/rtl/chan_est.v
@@ -10,7 +10,6 @@ module chan_est #(
     input  wire                  block_start,
     input  wire                  block_first,
     input  wire [8*FINGERS-1:0]  finger_delay,
-    output wire                  finger_moved,
     input  wire                  stall,
     input  wire                  tap_valid,
     input  wire [3:0]            tap_stage,
@@ -236,9 +235,6 @@ module chan_est #(
         end
     endgenerate
 
-    // Flag a finger whose delay differs from the block processed before
-    assign finger_moved = |delay_changed;
-
     // Second estimate from the pilot pair of each block, for the diversity revision
     generate
         if (STTD) begin : g_diversity
diff --git a/rtl/ovsf_rake.v b/rtl/ovsf_rake.v
index 963c56f..d45115b 100644
--- a/rtl/ovsf_rake.v
+++ b/rtl/ovsf_rake.v
@@ -103,7 +103,6 @@ module ovsf_rake #(
     // Busy and done
     wire                    code_ready;
     wire                    commit_apply;
-    wire                    finger_moved;
     wire                    fht_busy;
     wire                    energy_busy;
     wire                    energy_done;
@@ -242,7 +241,6 @@ module ovsf_rake #(
         .cfg_window       (cfg_window),
         .cfg_evidence     (cfg_evidence),
         .commit_apply     (commit_apply),
-        .finger_moved     (finger_moved),
         .code_ready       (code_ready),
         .fht_busy         (fht_busy),
         .energy_busy      (energy_busy),
@@ -472,7 +470,6 @@ module ovsf_rake #(
         .block_start    (block_start),
         .block_first    (block_first),
         .finger_delay   (finger_delay),
-        .finger_moved   (finger_moved),
         .stall          (stall),
         .tap_valid      (tap_valid),
         .tap_stage      (tap_stage),
