diff --git a/doc/interface.rst b/doc/interface.rst
index 481b3c3..17019ca 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -308,9 +308,23 @@ The check is made in cycle t\ :sub:`e` + 2 of an estimate of any subcarrier
 cycle in which a subcarrier that was in TRACK holds IDLE because its ENABLE
 was cleared. When both fall in one cycle they are one check. It is made
 against the states and reported flags held in that cycle, and it clears the
-reported flags and the sums. A subcarrier that leaves TRACK keeps its reported flag until the
-period ends. With
-n ≥ 1 hits in the period, whose errors sum to E:
+reported flags and the sums. A subcarrier that leaves TRACK keeps its reported
+flag until the period ends.
+
+Only the first report of each subcarrier in a period is counted. A TRACK hit
+adds to n and E when its subcarrier has not reported earlier in the same
+period, and a report in the cycle in which a period ends belongs to that
+period. A later report of the subcarrier in the period adds nothing to n or
+E, whatever the earlier one was (hit, miss or entry into TRACK). It still
+makes the period check, and a hit still makes its phase word. Each subcarrier
+therefore adds at most one error to E, and n is at most 8.
+
+A subcarrier reports twice in a period only after an edge miss. A miss at the
+lower edge brings its own next window closer (by 2 sample beats at L = 8), and
+a miss at the upper edge can make a period up to S sample beats longer than F
+(see Period length). When every TRACK window hits, every report is counted.
+
+With n ≥ 1 counted hits in the period, whose errors sum to E:
 
 .. math::
 
@@ -320,9 +334,12 @@ n ≥ 1 hits in the period, whose errors sum to E:
    T &\leftarrow \mathrm{usat_{24}}(\mathrm{TUNE\_BASE} + (\bar{e} \ll g_{prop}) + \iota)
 
 in this order, so θ, ι and T use the new ē and T the new ι. θ and ι are 0
-after reset. n counts at most to 8 and R\ :sub:`8` serves beyond. A tuning
-transfer of T is then due. A period with misses only ends without an update. Hit errors and counts of a subcarrier that reports twice in a period
-are summed twice.
+after reset. The product E·R\ :sub:`n` is exact, and the shift rounds it
+toward minus infinity. Because R\ :sub:`n` is 4,096/n rounded to the nearest
+integer, ē is not always E/n rounded down. At L = 8 it is that value or one
+less, for example ē = 0 for E = 3 with n = 3, and ē = -2 for E = -6 with
+n = 6. A tuning transfer of T is then due. A period without a counted hit
+ends without an update.
 
 Period length
 ~~~~~~~~~~~~~
@@ -347,15 +364,15 @@ cleared makes a check of its own. So by the report of the window that ends at
 b + F + S, every subcarrier then in TRACK has reported, and the period ends at
 that check or earlier.
 
-A period without a hit ends without an update and without a transfer. A
-period with at least one hit makes its transfer due in t\ :sub:`e` + 6 (see
-below), and the request rises in the next cycle unless the previous handshake
-is still outstanding. With tune_ack following each edge of tune_req within one
+A period without a counted hit ends without an update and without a
+transfer. A period with a counted hit makes its transfer due in
+t\ :sub:`e` + 6 (see below), and the request rises in the next cycle unless
+the previous handshake is still outstanding. With tune_ack following each edge of tune_req within one
 refclk cycle, a handshake takes about 12 refclk cycles (82 clk cycles), and
 every handshake must end within one pilot period for the bound below. The
 request reaches tune_req two or three refclk cycles after it rises, so at the
-port the transfers of two consecutive periods that each hold a hit are at
-most F + S + 7 sample beats apart, one refclk period being 6.8 clk cycles. At
+port the transfers of two consecutive periods that each hold a counted hit are
+at most F + S + 7 sample beats apart, one refclk period being 6.8 clk cycles. At
 L = 8 that is 4,104 sample beats, and 4,103 when every TRACK window hits.
 
 Schedule of an estimate
