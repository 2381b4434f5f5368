.. ===========================================================================
.. README.rst : table of implementation runs of lsi
.. ===========================================================================

Runs
====

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner with 5% OCV and the uncertainty in, from the flow's own
reports, with setup and hold apart. A record of each run stands beside this
file.

===== =========== ======= ========== ========= ========= ========= ======== ============ =============================
Run   Commit      Stage   WNS (ns)   TNS (ns)  Hold (ns) Overflow  DRC      Area         Note
===== =========== ======= ========== ========= ========= ========= ======== ============ =============================
R01   ac3db82     synth   --         --        --        --        --       34,477 cells EB_DEPTH 6, 8 and 10 counted
R02a  (working)   place   -0.509     --        --        --        --       --           EB_DEPTH 10, default regions
R02b  (working)   place   failed     --        --        --        --       --           DPL-0036, exclusive regions
R02c  (working)   place   -0.479     --        --        --        --       --           EB_DEPTH 10, units pre-placed
R02   dcdba58     place   -0.455     -42.47    -0.666    0         --       48.0% util   EB_DEPTH 6; see r02_place.rst
R03   (working)   final   -3.157     --        -0.453    0         0        53.5% util   first whole sign-off; r03
R04   351735a     final   -1.032     -35.18    -0.194    0         0        53.3% util   rebuilt from synthesis; r04
R05a  e7f9be5     final   -0.449     -17.10    +0.056    0         --       --           repair stage, two rounds; r05
R05   433364a     final   -0.548     -1.51     +0.058    0         0        R05 skew     lag register, fix in finish.tcl; r05
R06   a37d320     final   -1.586     -6.56     +0.070    0         --       --           trunk, shift hold, RTL bundle; r06
R07   1b077f0     final   -0.134     -0.13     +0.070    0         0        52.01% util  release, clean checkout; r07
R08a  c15e58e     fix     stopped    --        --        0         --       --           late-bit sizing made link 2 worse; r08
R08   79a9e47     final   +0.043     0         +0.064    0         0        51.89% util  fix stage; one cap miss; r08
R08b  6e42fc3     final   +0.041     0         +0.064    0         0        51.89% util  echo resized; same cap miss; r08
R08c  3e99751     final   +0.050     0         +0.064    0         0        51.89% util  SRAM outputs; new cap miss; r08
R08d  c064e9e     final   +0.049     0         +0.064    0         0        51.89% util  release 1.1, SIGNOFF PASS; r08
R09a  f1597bc     route   --         --        --        0         --       --           clean rebuild; differs at 4_cts; r09
R09b  ab39571     final   -0.024     -0.02     +0.063    0         0        51.91% util  repeatable; = R09c byte for byte; r09
R09d  c910444     final   +0.091     0         +0.064    0         0        51.91% util  revision B on R08d, lsi_eco1 PASS; r10
R10b  f07a645     fix     failed     --        --        --        --       --           buffer run removal, GRT-0703; r10
R10   f17b9b0     final   +0.130     0         +0.063    0         0        51.91% util  release 1.2 (lsi_eco1), PASS; r10
R11a  95865a4     fix     +0.119     0         +0.063    0         0        --           release fix stage, buffer runs out; r11
R11   95865a4     final   +0.130     0         +0.063    0         0        51.91% util  release 1.2, lsi and lsi_eco1 PASS; r11
R12a  0c51679     eco     stopped    --        --        0         0        51.24% util  folded baseline, GRT-0703; r12
R12b  82d2e73     eco     stopped    --        --        0         0        --           477 hold buffers, GRT-0232; r12
R12c  31bb98d     eco     stopped    --        --        0         0        --           same, DRT-0352; r12
R12d  (working)   eco     stopped    --        --        --        --       --           every net rerouted, DRT-0352; r12
R12e  6ef5d49     eco     stopped    --        --        --        --       --           antenna repair on GRT, stopped; r12
R12f  da2a4a4     eco     -3.160     -224.36   -0.457    --        0        --           whole reroute, clock lost; r12
R13a  (working)   cts     --         --        --        --        --       --           leaf buf_4: tree -2.0 mW; r13
R13b  (working)   cts     --         --        --        --        --       --           tree buffer buf_4, skew miss; r13
R13c  (working)   cts     --         --        --        --        --       --           register trees buf_4, skew miss; r13
R13d  (working)   cts     --         --        --        --        --       --           up to 60 fF, skew miss; r13
R13e  (working)   cts     --         --        --        --        --       --           baseline list, skew miss; r13
R13f  d1157ee     cts     --         --        --        --        --       --           lever 1 taken, tree -4.27 mW; r13
R13g  7748ed4     cts     --         --        --        --        --       --           lever 2 taken, -1.59 mW net; r13
R13h  cae0bb7     size    -0.100     -0.37     +0.064    --        --       --           sizing on R11 release 1.1, out; r13
R14a  (working)   eco     -0.401     -0.40     +0.070    --        0        --           candidate, stopped, DRT-0352; r12
R14b  a426dc4     eco     -0.401     -0.40     +0.070    --        --       --           candidate, antenna GRT stopped; r12
R14c  fe53c6f     eco     -2.241     -120.84   -0.558    --        0        --           candidate, whole reroute; r12
R15a  e922e04     eco     -0.482     -9.02     +0.070    0         0        --           baseline, new tree hold repair; r15
R15   c57085b     final   +0.055     0         +0.064    0         0        51.85% util  baseline, 155.06 mW, record only; r15
R16a  5821e9e     final   +0.080     0         +0.069    0         0        51.94% util  candidate, shift cap miss; r15
R16b  4c9bab7     final   +0.084     0         +0.070    0         0        51.94% util  candidate, record only; r15
R16   bf15716     final   +0.084     0         +0.070    0         0        51.94% util  release 2.0, 150.27 mW; r15
R17a  (working)   recover -0.994     -16.29    +0.066    --        --       --           trial edits, wireless nets; r17
R17b  (working)   final   +0.079     0         +0.057    0         0        51.75% util  recover stage on R16, 149.86 mW; r17
R17c  (working)   final   +0.020     0         +0.053    0         0        51.95% util  spares, 400 um grid; r17
R17d  (working)   eco     --         --        --        --        12       --           revision C on R17c, blocked pins; r17
R18   adfb3f6     route   stopped    --        --        0         895      --           gate pins obstructed, Metal2 shorts; r17
R19   aea477e     recover -0.096     -0.10     +0.067    0         0        51.94% util  release 2.1 candidate, end not kept; r17
R20   973ca36     final   -0.876     -23.42    +0.054    0         0        51.93% util  port repairs, old bench model; r20
R21   2d0421e     recover stopped    --        --        0         0        --           R20's databases to repair stage; r20
R22   3451d59     final   -0.253     -2.90     +0.056    0         0        51.93% util  port repairs, R21's folder; r20
R22e  78c2bbd     eco     -0.254     -2.87     --        --        0        --           revision C on R22, wrong edit; r20
R22f  f21a557     eco     -0.254     --        --        --        0        --           revision C on R22, antenna, ties; r20
R23a  (working)   cts     -0.19      --        --        --        --       --           read-data gates at registers; r20
R23b  (working)   groute  -1.052     -21.5     --        0         --       --           R22 placement, new tree stage; r20
R23d  (working)   eco     -0.506     -7.40     +0.046    0         0        --           R23 without the gate move; r20
R23   a6f2f01     final   +0.043     0         +0.071    0         0        52.01% util  port repairs from empty; r20
R23e  a6f2f01     eco     stopped    --        --        --        4        --           revision C on R23, rev bit 1; r20
R23f  (working)   final   +0.102     0         +0.071    0         0        51.96% util  recover put-back update on R23; r24
R23g  ec48f98     eco     stopped    --        --        --        4        --           revision C on R23, neighbours; r24
R23h  ae0af51     final   +0.052     0         +0.071    0         0        51.92% util  second sizing pass on R23; r24
R23i  (working)   recover --         --        --        --        --       --           second hold round, +6 cells; r24
R24   ec48f98     eco     stopped    --        --        --        --       --           GRT-0232 in the repair stage; r24
R24b  9615916     final   +0.054     0         +0.057    0         0        51.90% util  gates left to the placer, 81.11 mW; r24
R24c  9615916     eco     stopped    --        --        --        0        --           revision C on R24b, 1 antenna; r24
R24d  (working)   eco     -1.453     --        +0.057    --        0        --           revision C on R24b, kept wire; r25
R24e  b9b7694     eco     +0.052     --        +0.057    --        0        --           revision C on R24b, copy rules; r25
R25a  d4753a6     final   +0.013     0         +0.024    0         0        51.90% util  skew figures; slew miss; r25
R25   d02d1a3     final   +0.075     0         +0.072    0         0        51.90% util  final-stage limits, both levels; r25
R26   71b0603     final   +0.075     0         +0.075    0         0        51.90% util  late taps shortened; r26
===== =========== ======= ========== ========= ========= ========= ======== ============ =============================

"(working)" marks runs of an uncommitted working state, whose scripts were not
kept, only their figures. R02a to R03 ran on the trial netlist, and R12d, R13a
to R13e and R14a were trials of release 2.0, R17a to R17d of release 2.1.
Their scripts were folded into commit 70db0e0. R23a, R23b and R23d were
trials of the port repairs' flow; R23d is a6f2f01 without the read-data gate
section of ``flow/place.tcl``. R23f to R23i ran the later stages on copies of
R23's databases: R23f is 053eb85's recover stage with a timing report after
each refused trial, and R23i a second round of tree hold cells that was not
kept. R24d and R24e ran revision C's ECO stage on R24b's databases; R24d is a
working state of the stage that started from R24c's third attempt. R25a is
R25's first sign-off, on the final stage of d4753a6.
