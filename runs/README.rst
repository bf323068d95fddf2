==========
Runs
==========

Each run that decided something has a record beside this table. Setup
slack is at slow_1p08V_125C with 5% OCV and the specification's
uncertainty. Hold is the worst over the corners, which is fast, and is
taken before the clock tree where the stage is placement. Area is
standard-cell area without the macros.

===== ============ ================= ========= ========= ========= ========== ===== ============
Run   Level        Stage reached     WNS (ns)  TNS (ns)  Hold (ns) Overflow   DRC   Area (um2)
===== ============ ================= ========= ========= ========= ========== ===== ============
01    both         synthesis         n/a       n/a       n/a       n/a        n/a   261,422 and 138,392
02    dec_channel  global route      +0.23     0         -0.40     2,198      n/a   296,845 (with scan)
03    linnet_dec   global route      -0.17     -0.36     -1.56     0          n/a   138,392
04    dec_channel  placement         +0.08     0         n/a       n/a        n/a   307,663
06    dec_channel  GDS, sign-off     -2.733    -30.62    -0.114    0          0     346,674
06    dec_channel  ECO 3, sign-off   -0.369    -0.369    met       0          n/a   n/a
06    dec_channel  ECO 4, sign-off   +0.125    0         +0.040    0          0     348,870
07    linnet_dec   GDS, sign-off     -0.548    -18.96    met       n/a        n/a   n/a
07    linnet_dec   GDS, repair 2     -0.18     -0.34     +0.13     0          0     190,000
08    dec_channel  ECO 4, full run   +0.125    0         +0.040    0          0     348,866
09    linnet_dec   GDS, full run     -0.287    -0.86     +0.147    0          0     188,638
10    dec_channel  GDS from clean    +0.051    0         +0.028    0          n/a   345,698
11    linnet_dec   GDS, full run     -0.131    -0.19     +0.126    0          0     218,797
12    linnet_dec   GDS from clean    -0.106    -0.32     met       0          n/a   n/a
13    dec_channel  global route      n/a       n/a       n/a       922, 0     n/a   268,342 (synthesis)
15    dec_channel  GDS, sign-off     +0.281    0         +0.056    0          0     360,008
15    linnet_dec   GDS, sign-off     +0.265    0         +0.087    0          0     221,333
15    linnet_dec   second run        +0.265    0         +0.087    0          0     221,333
16    dec_channel  GDS, sign-off     +0.133    0         +0.055    0          0     360,026
16    linnet_dec   GDS, sign-off     +0.410    0         +0.088    0          0     221,215
17    dec_channel  GDS, sign-off     +0.133    0         +0.055    0          0     360,026
17    linnet_dec   GDS, sign-off     +0.346    0         +0.089    0          0     221,186
18    dec_channel  GDS, sign-off     +0.133    0         +0.055    0          0     360,026
18    linnet_dec   GDS, sign-off     +0.324    0         +0.110    0          0     220,546
19    dec_channel  GDS, sign-off     +0.133    0         +0.055    0          0     360,026
19    linnet_dec   GDS, sign-off     +0.204    0         +0.102    0          0     221,219
20    dec_channel  run 19's layout   +0.133    0         +0.055    0          0     360,026
20    linnet_dec   GDS, sign-off     +0.250    0         +0.108    0          0     219,610
21    linnet_dec   GDS, sign-off     +0.251    0         +0.107    0          0     218,880
22    linnet_dec   GDS, sign-off     +0.287    0         +0.084    0          0     218,944
23    linnet_dec   GDS, sign-off     +0.231    0         +0.068    0          0     218,365
24    dec_channel  GDS, sign-off     +0.133    0         +0.055    0          0     360,026
24    linnet_dec   GDS, sign-off     +0.231    0         +0.068    0          0     218,365
25    dec_channel  global route x4   n/a       n/a       n/a       37, 3, 3,  n/a   268,352 (synthesis)
                                                                   33
25    dec_channel  GDS, attempt 5    +0.230    0         +0.057    0          0     359,503
26    dec_channel  GDS, sign-off     -0.063    -0.063    +0.056    0          0     359,496
26    linnet_dec   GDS, cut off      n/a       n/a       n/a       n/a        n/a   n/a
27    dec_channel  global route      n/a       n/a       n/a       894        n/a   267,078 (synthesis)
28    dec_channel  detailed route    n/a       n/a       n/a       0          0     264,160 (synthesis)
29    dec_channel  ECO 3, flow       +0.287    0         +0.062    0          0     354,447
30    dec_channel  ECO 2, flow       +0.255    0         +0.063    0          0     n/a
31    dec_channel  GDS, sign-off     +0.181    0         +0.052    0          0     353,739
31    linnet_dec   GDS, sign-off     +0.472    0         +0.050    0          0     218,203
32    dec_channel  ECO 1, flow       +0.249    0         +0.032    0          0     353,630
32    linnet_dec   ECO, stopped      n/a       n/a       n/a       n/a        n/a   n/a
33    linnet_dec   GDS, timing only  +0.330    0         +0.091    0          n/a   n/a
34    dec_channel  GDS, sign-off     +0.249    0         +0.032    0          0     353,630
34    linnet_dec   GDS, sign-off     +0.321    0         +0.055    0          0     217,933
35    dec_channel  antenna ECO       +0.240    0         +0.044    0          0     353,636
36    dec_channel  GDS, sign-off     +0.240    0         +0.044    0          0     353,636
36    linnet_dec   GDS, sign-off     +0.225    0         +0.125    0          0     217,570
37    both         run 36's layouts  n/a       n/a       n/a       n/a        n/a   n/a
38    dec_channel  GDS, sign-off     +0.240    0         +0.044    0          0     353,636
38    linnet_dec   GDS, sign-off     +0.225    0         +0.125    0          0     217,570
39    linnet_dec   run 38's build    n/a       n/a       n/a       n/a        n/a   n/a
40    dec_channel  GDS, sign-off     +0.240    0         +0.044    0          0     353,636
40    linnet_dec   GDS, sign-off     +0.225    0         +0.125    0          0     217,570
41    both         run 40's build    n/a       n/a       n/a       n/a        n/a   n/a
42    dec_channel  GDS, sign-off     +0.240    0         +0.044    0          0     353,636
42    linnet_dec   GDS, sign-off     +0.225    0         +0.125    0          0     217,570
43    linnet_dec   run 42's build    n/a       n/a       n/a       n/a        n/a   n/a
44    dec_channel  GDS, sign-off     +0.240    0         +0.044    0          0     353,636
44    linnet_dec   GDS, sign-off     +0.225    0         +0.125    0          0     217,570
===== ============ ================= ========= ========= ========= ========== ===== ============
