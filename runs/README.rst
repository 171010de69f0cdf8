Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner with
5% derates and the specification's uncertainty; before the clock tree the clocks are
ideal and hold is not yet repaired. Area is standard-cell area (scan flops included,
macros excluded). The records beside this table give the cause and the fix. Overflow counts gcell edges
over the reduced capacity that global route works with; n/r means not recorded.

====  =============  =========================  ===========  ==========  ========  ============  ========  =====  ===========  ==========================
run   level          change                     stage        WNS (ns)    TNS (ns)  hold (ns)     overflow  DRC    area (um2)   record
====  =============  =========================  ===========  ==========  ========  ============  ========  =====  ===========  ==========================
P1    dbf_dish       first synthesis, TAPS 3    synthesis    n/a         n/a       n/a           n/a       n/a    619,397      `first_synthesis`_
P2    dbf_dish       2025.6 x 907.2 um, TAPS 3  placement    +0.361      0         -0.617 ideal  n/a       n/a    747,591      `first_synthesis`_
P3    dbf_dish       TAPS 2, 1956.96 x 873.18   placement    +0.409      0         -0.642 ideal  n/a       n/a    696,875      `placement`_
P4    dbf_dish       clock tree, route, GDS     GDS          +0.603      0         +0.083 fast   1         0      723,410      `partition_route`_
P5    dbf_dish       RTL fixes, same flow       GDS          +0.730      0         +0.083 fast   n/r       0      718,722      `partition_route`_
P6    dbf_dish       frozen RTL, same flow      GDS          +0.329      0         +0.077 fast   n/r       0      714,496      `partition_route`_
S1    dbf_dish       whole sign-off             sign-off     +0.223      0         +0.062 fast   n/a       0      714,496      `signoff_dbf_dish`_
T1    lychee_dbf     first top placement        placement    +0.158      0         -0.190 ideal  45,589    n/a    732,154      `placement`_
T2    lychee_dbf     grid and regions           placement    +0.162      0         -0.245 ideal  313       n/a    739,813      `placement`_
T3    lychee_dbf     trunk of buf_8, route      GDS          +0.078      0         +0.016 fast   2,683     0      779,871      `top_route`_
T4    lychee_dbf     trunk of buf_16, trims     GDS          +0.166      0         +0.107 fast   971       0      n/r          `top_route`_
T5    lychee_dbf     antenna closure, frozen    GDS          +0.162      0         +0.080 fast   n/r       0      782,970      `top_route`_
S2    lychee_dbf     whole sign-off             sign-off     +0.162      0         +0.080 fast   n/a       0      782,970      `signoff_lychee_dbf`_
C1    both           own checks, flat timing    sign-off     +0.276      0         +0.092 fast   n/a       n/a    n/a          `own_checks`_
R1    both           router's steps in hooks    GDS          as T5       0         as T5         n/r       0      as T5        `tool_hooks`_
M1    both           reset, cut-packet tests    bench        n/a         n/a       n/a           n/a       n/a    n/a          `partition_mutants`_
W1    both           clean make signoff         sign-off     +0.162      0         +0.080 fast   n/a       0      782,970      `signoff_release`_
H1    both           hand-off views and check   hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `handoff`_
K2    lychee_dbf     buffer trunk aimed high    GDS          n/r         n/r       n/r           n/r       0      n/r          `trunk_study`_
K3    lychee_dbf     buffer trunk aimed higher  GDS          n/r         n/r       n/r           n/r       0      n/r          `trunk_study`_
K4    lychee_dbf     wire trunk, one stop       GDS          n/r         n/r       n/r           n/r       0      n/r          `trunk_study`_
K5    lychee_dbf     wire trunk, two stops      GDS          n/r         n/r       n/r           n/r       0      n/r          `trunk_study`_
K6    lychee_dbf     wire trunk, wired taps     GDS          +0.201      n/r       +0.092 fast   n/r       0      n/r          `trunk_study`_
K7    lychee_dbf     wire trunk, no pads        GDS          n/r         n/r       n/r           n/r       0      n/r          `trunk_study`_
K8    lychee_dbf     wire trunk, longer stem    GDS          +0.325      n/r       +0.092 fast   n/r       0      n/r          `trunk_study`_
V1    dbf_dish       views in each corner's RC  views        +0.053 top  0         +0.080 fast   n/a       n/a    n/a          `partition_views`_
B1    dbf_dish       the partition's own bench  bench        n/a         n/a       n/a           n/a       n/a    n/a          `partition_bench`_
W2    both           clean run, bench 26/30     sign-off     +0.093      0         +0.091 fast   n/a       0      770,461      `signoff_release_1.1`_
W3    both           clean run, release 1.1     sign-off     +0.093      0         +0.091 fast   n/a       0      770,461      `signoff_release_1.1`_
H2    both           hand-off of release 1.1    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.1`_
B2    dbf_dish       bench, steps of all sizes  bench        n/a         n/a       n/a           n/a       n/a    n/a          `partition_bench`_
B3    lychee_dbf     bench, time loads          bench        n/a         n/a       n/a           n/a       n/a    n/a          `top_bench_1.2`_
X1    dbf_dish       functional ECO on W3       sign-off     +0.358      0         +0.073 fast   n/a       0      717,103      `release_1.2`_
W4    both           clean run, release 1.2     sign-off     +0.093      0         +0.091 fast   n/a       0      770,461      `release_1.2`_
H3    both           hand-off of release 1.2    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.2`_
Q1    both           power of release 1.2       sign-off     as W4       0         as W4         n/a       n/a    as W4        `power_1.2`_
L1    dbf_dish       1.2's RTL laid out anew    GDS          +0.353      0         +0.072 fast   n/r       0      n/r          `partition_layout_1.3`_
L2    dbf_dish       bank gates, read skipping  GDS          +0.270      0         +0.088 fast   n/r       0      n/r          `partition_layout_1.3`_
L3    dbf_dish       aimed roots, own branch    GDS          +0.586      0         +0.082 fast   n/r       0      n/r          `partition_layout_1.3`_
L4    dbf_dish       port registers held        GDS          +0.585      0         +0.082 fast   n/r       0      n/r          `partition_layout_1.3`_
L5    both           flat timing of L4          sign-off     -0.976      -4.591    +0.093 fast   n/a       n/a    n/a          `partition_layout_1.3`_
L6    dbf_dish       cfg inputs, top's timing   GDS          +0.257      0         +0.086 fast   n/r       0      n/r          `partition_layout_1.3`_
R5    dbf_dish       whole sign-off of L6       sign-off     +0.159      0         +0.066 fast   n/a       0      715,371      `release_1.3`_
R6    lychee_dbf     whole sign-off, stopped    sign-off     as R7       0         as R7         n/a       n/r    770,461      `release_1.3`_
R7    lychee_dbf     sign-off but DRC, mutants  sign-off     +0.029      0         +0.091 fast   n/a       n/a    770,461      `release_1.3`_
C2    both           own checks, flat timing    sign-off     +0.010      0         +0.083 fast   n/a       n/a    n/a          `release_1.3`_
W5    both           clean run, release 1.3     sign-off     +0.029      0         +0.091 fast   n/a       0      770,461      `release_1.3`_
H4    both           hand-off of release 1.3    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.3`_
B4    dbf_dish       bench, table port          bench        n/a         n/a       n/a           n/a       n/a    n/a          `partition_bench_1.4`_
B5    lychee_dbf     bench, table port, counts  bench        n/a         n/a       n/a           n/a       n/a    n/a          `top_bench_1.4`_
L7    dbf_dish       cfg budgets in the SDC     GDS          +0.061      0         +0.081 fast   n/r       n/r    n/r          `partition_budget_1.4`_
L8    dbf_dish       cfg buffers at the pins    GDS          n/r         0         n/r           n/r       n/r    n/r          `partition_budget_1.4`_
L9    dbf_dish       budgets measured again     GDS          n/r         0         n/r           n/r       n/r    n/r          `partition_budget_1.4`_
L10   dbf_dish       routed hold margin 0.1     GDS          +0.174      0         +0.118 fast   n/r       n/r    716,802      `partition_budget_1.4`_
R8    dbf_dish       sign-off but DRC, mutants  sign-off     +0.174      0         +0.118 fast   n/a       n/a    716,802      `release_1.4`_
R9    lychee_dbf     sign-off but DRC, mutants  sign-off     +0.049      0         +0.091 fast   n/a       n/a    770,461      `release_1.4`_
W6    both           clean run, release 1.4     sign-off     +0.049      0         +0.091 fast   n/a       0      770,461      `release_1.4`_
H5    both           hand-off of release 1.4    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.4`_
B6    lychee_dbf     bench, REVISION, ERROR     bench        n/a         n/a       n/a           n/a       n/a    n/a          `release_1.5`_
L11   dbf_dish       spares, release 1.4's SDC  GDS          +0.141      0         +0.105 fast   n/r       n/r    724,659      `base_layers_1.5`_
T6    lychee_dbf     tree on 1.4's views        tree         n/r         n/r       n/r           n/r       n/a    n/r          `base_layers_1.5`_
T7    lychee_dbf     routed on 1.4's views      GDS          n/r         n/r       n/r           n/r       n/r    n/r          `base_layers_1.5`_
L12   dbf_dish       configuration budgets      GDS          -0.029      -0.118    +0.126 fast   n/r       n/r    723,519      `base_layers_1.5`_
T8    lychee_dbf     top on L12's views         GDS          -0.111      -0.376    n/r           n/r       n/r    n/r          `base_layers_1.5`_
L13   dbf_dish       routed setup margin 0.2    GDS          +0.088      0         +0.126 fast   n/r       n/r    723,677      `base_layers_1.5`_
T9    lychee_dbf     top on L13's views         GDS          +0.178      0         +0.091 fast   n/r       n/r    810,097      `base_layers_1.5`_
T10   lychee_dbf     T9, repair spends area     GDS          n/r         n/r       n/r           n/r       n/r    n/r          `base_layers_1.5`_
T11   lychee_dbf     T9 rebuilt elsewhere       GDS          as T9       0         as T9         n/r       n/r    as T9        `base_layers_1.5`_
R10   dbf_dish       sign-off but DRC, mutants  sign-off     +0.088      0         +0.126 fast   n/a       n/a    723,677      `release_1.5`_
R11   lychee_dbf     sign-off but DRC, mutants  sign-off     +0.178      0         +0.091 fast   n/a       n/a    810,097      `release_1.5`_
C3    both           own checks, flat timing    sign-off     +0.162      0         +0.049 fast   n/a       n/a    n/a          `release_1.5`_
W7    both           clean run, release 1.5     sign-off     +0.178      0         +0.091 fast   n/a       0      810,097      `release_1.5`_
H6    both           hand-off of release 1.5    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.5`_
X2    dbf_dish       trial metal-only change    sign-off     +0.088      0         +0.126 fast   n/a       0      723,677      `eco_trial_1.5`_
X3    lychee_dbf     trial metal-only change    sign-off     +0.178      0         +0.091 fast   n/a       0      810,097      `eco_trial_1.5`_
X4    lychee_dbf     timebase ECO, direct form  ECO          -0.794      n/r       +0.113 fast   n/a       0      810,097      `eco_timebase_1.6`_
X5    lychee_dbf     timebase ECO, registered   ECO          +0.338      n/r       +0.113 fast   n/a       0      810,097      `eco_timebase_1.6`_
B7    lychee_dbf     bench, second's end        bench        n/a         n/a       n/a           n/a       n/a    n/a          `eco_timebase_1.6`_
X6    lychee_dbf     ECO sign-off, record       sign-off     +0.178      0         +0.091 fast   n/a       n/r    810,097      `eco_timebase_1.6`_
X7    lychee_dbf     ECO sign-off, release      sign-off     +0.178      0         +0.091 fast   n/a       0      810,097      `eco_timebase_1.6`_
C4    lychee_dbf     own checks, changed top    sign-off     +0.162      0         +0.049 fast   n/a       n/a    n/a          `eco_timebase_1.6`_
Q2    lychee_dbf     clk_pkt tree of 1.5        analysis     n/a         n/a       n/a           n/a       n/a    n/a          `clk_pkt_tree_1.5`_
W8    both           clean run, release 1.6     sign-off     +0.178      0         +0.091 fast   n/a       0      810,097      `release_1.6`_
H7    both           hand-off of release 1.6    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.6`_
Y1    dbf_dish       timing, four modes         sign-off     +0.088      0         +0.126 fast   n/a       n/a    723,677      `capture_atspeed_1.7`_
Y2    lychee_dbf     timing, four modes         sign-off     +0.178      0         +0.091 fast   n/a       n/a    810,097      `capture_atspeed_1.7`_
Y3    lychee_dbf     change, four modes         sign-off     +0.178      0         +0.091 fast   n/a       n/a    810,097      `capture_atspeed_1.7`_
R12   dbf_dish       record, four modes         sign-off     +0.088      0         +0.126 fast   n/a       n/a    723,677      `capture_atspeed_1.7`_
R13   lychee_dbf     record, four modes         sign-off     +0.178      0         +0.091 fast   n/a       n/a    810,097      `capture_atspeed_1.7`_
X8    lychee_dbf     change's record            sign-off     +0.178      0         +0.091 fast   n/a       n/a    810,097      `capture_atspeed_1.7`_
C5    both           own checks, four modes     sign-off     +0.162      0         +0.049 fast   n/a       n/a    n/a          `capture_atspeed_1.7`_
B8    lychee_dbf     1.6 bench, late packets    bench        n/a         n/a       n/a           n/a       n/a    n/a          `capture_atspeed_1.7`_
W9    both           clean run, release 1.7     sign-off     +0.178      0         +0.091 fast   n/a       0      810,097      `release_1.7`_
H8    both           hand-off of release 1.7    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.7`_
Z1    dbf_dish_sq    first layout, 1.7 budgets  sign-off     +0.084      0         +0.107 fast   8         0      720,810      `square_2.0`_
Z2    lychee_dbf_sq  first top on Z1's views    GDS          +0.203      0         +0.095 fast   n/r       n/r    n/r          `square_2.0`_
Z3    dbf_dish_sq    own cfg budgets, 3 rounds  GDS          +0.289      0         +0.140 fast   7         0      724,735      `square_2.0`_
Z4    lychee_dbf_sq  tree redone on Z3's views  GDS          +0.317      0         +0.099 fast   234       0      802,150      `square_2.0`_
Z5    dbf_dish_sq    sign-off, four modes       sign-off     +0.127      0         +0.107 fast   n/a       0      724,735      `square_2.0`_
R14   dbf_dish_sq    record, four modes         sign-off     +0.127      0         +0.107 fast   n/a       n/a    724,735      `square_2.0`_
Z6    lychee_dbf_sq  sign-off, four modes       sign-off     -0.067      -0.203    +0.074 fast   n/a       0      802,150      `square_2.0`_
Z7    both           derivative's own checks    sign-off     -0.053      -0.148    +0.081 fast   n/a       n/a    n/a          `square_2.0`_
W10   both           release 1.7, clean clone   sign-off     +0.178      0         +0.091 fast   n/a       0      810,097      `square_2.0`_
Z8    dbf_dish_sq    sign-off again, 4 modes    sign-off     +0.127      0         +0.107 fast   n/a       0      724,735      `square_2.0`_
Z9    lychee_dbf_sq  routed sizing, time bus    GDS          n/r         n/r       n/r           n/r       0      n/r          `square_2.0`_
R15   lychee_dbf_sq  record, four modes         sign-off     +0.233      0         +0.074 fast   n/a       n/a    802,160      `square_2.0`_
Z10   lychee_dbf_sq  sign-off on Z9, 4 modes    sign-off     +0.233      0         +0.074 fast   n/a       0      802,160      `square_2.0`_
H9    both           derivative's hand-off      hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `square_2.0`_
Z11   both           own checks on Z3 and Z9    sign-off     +0.233      0         +0.081 fast   n/a       n/a    n/a          `square_2.0`_
B9    lychee_dbf     new tests, before / after  bench        n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
B10   dbf_dish       absent delay, time loads   bench        n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
E1    dbf_dish       mended RTL, first place    placement    n/r         n/r       n/r           n/a       n/a    n/r          `release_1.8`_
E2    dbf_dish       no placement padding       GDS          +0.244      0         +0.137 fast   n/r       0      n/r          `release_1.8`_
E3    dbf_dish       final RTL, its views       GDS          +0.398      0         +0.137 fast   n/r       0      738,655      `release_1.8`_
U1    dbf_dish       power recovery at route    global rt    n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
U2    dbf_dish       area recovery after tree   GDS          +0.227      0         n/r           n/r       0      732,007      `release_1.8`_
U3    dbf_dish       chain buffers stripped     tree         +0.213      0         n/r           n/a       n/a    n/r          `release_1.8`_
E4    lychee_dbf     top on E3's views          GDS          +0.208      0         +0.105 fast   n/r       0      n/r          `release_1.8`_
E5    lychee_dbf     cfg bounds, ties fixed     placement    n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
E6    lychee_dbf     ties fixed when legal      placement    n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
E7    lychee_dbf     spare ties placed clear    GDS          +0.146      0         +0.099 fast   n/r       0      n/r          `release_1.8`_
E8    lychee_dbf     slow edges, flow's wires   GDS          +0.146      0         +0.099 fast   n/r       0      n/r          `release_1.8`_
E9    lychee_dbf     slow edges, cut R          GDS          +0.146      0         +0.099 fast   n/r       0      786,760      `release_1.8`_
R16   dbf_dish       record, four modes         sign-off     +0.303      0         +0.123 fast   n/a       n/a    738,655      `release_1.8`_
W11   dbf_dish       sign-off, release bars     sign-off     +0.303      0         +0.123 fast   n/a       0      738,655      `release_1.8`_
R17   lychee_dbf     record, four modes         sign-off     +0.043      0         +0.084 fast   n/a       n/a    786,760      `release_1.8`_
W12   lychee_dbf     sign-off, stopped at LVS   sign-off     +0.043      0         +0.084 fast   n/a       n/r    786,760      `release_1.8`_
W15   dbf_dish       sign-off on present GDS    sign-off     +0.303      0         +0.123 fast   n/a       0      738,655      `release_1.8`_
R20   lychee_dbf     power record, levels       sign-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
W16   lychee_dbf     sign-off, release bars     sign-off     +0.043      0         +0.084 fast   n/a       0      786,760      `release_1.8`_
C6    both           own checks on E3 and E9    sign-off     +0.043      0         +0.069 fast   n/a       n/a    n/a          `release_1.8`_
H10   both           hand-off of release 1.8    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
Z12   both           derivative on 1.8's RTL    sign-off     -0.246      -1.286    +0.045 fast   n/r       n/a    n/r          `square_2.0`_
Z13   lychee_dbf_sq  scan_en bound at gates     GDS          +0.299      0         +0.099 fast   n/r       0      810,267      `square_2.0`_
R18   dbf_dish_sq    record, four modes         sign-off     +0.099      0         +0.109 fast   n/a       n/a    732,457      `square_2.0`_
W13   dbf_dish_sq    sign-off, release bars     sign-off     +0.099      0         +0.109 fast   n/a       0      732,457      `square_2.0`_
R19   lychee_dbf_sq  record, four modes         sign-off     +0.259      0         +0.076 fast   n/a       n/a    810,267      `square_2.0`_
W14   lychee_dbf_sq  sign-off, record failed    sign-off     +0.259      0         +0.076 fast   n/a       0      810,267      `square_2.0`_
R21   lychee_dbf_sq  power record, levels       sign-off     n/a         n/a       n/a           n/a       n/a    n/a          `square_2.0`_
W17   lychee_dbf_sq  sign-off, release bars     sign-off     +0.259      0         +0.076 fast   n/a       0      810,267      `square_2.0`_
C7    both           derivative's own checks    sign-off     +0.099      0         +0.076 fast   n/a       n/a    n/a          `square_2.0`_
H11   both           derivative's hand-off      hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `square_2.0`_
B11   lychee_dbf     survivor tests, mutants    bench        n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
B12   lychee_dbf_sq  survivor tests, mutants    bench        n/a         n/a       n/a           n/a       n/a    n/a          `release_1.8`_
B13   lychee_dbf     tests of the two faults    bench        n/a         n/a       n/a           n/a       n/a    n/a          `release_1.9`_
B14   lychee_dbf     tolerance probe            bench        n/a         n/a       n/a           n/a       n/a    n/a          `release_1.9`_
E10   lychee_dbf     mended top, REVISION 3     GDS          -0.071      -0.102    n/r           n/r       0      n/r          `release_1.9`_
E11   lychee_dbf     slow drivers strengthened  GDS          n/r         0         n/r           n/r       0      n/r          `release_1.9`_
E12   lychee_dbf     REVISION 4, release top    GDS          +0.166      0         +0.080 fast   n/r       0      803,756      `release_1.9`_
Z14   both           derivative on 1.9's RTL    GDS          +0.096      0         +0.046 fast   n/r       0      824,360      `release_1.9`_
W18   dbf_dish       sign-off, release bars     sign-off     +0.303      0         +0.123 fast   n/a       0      738,655      `release_1.9`_
W20   dbf_dish_sq    sign-off, release bars     sign-off     +0.099      0         +0.109 fast   n/a       0      732,457      `release_1.9`_
R22   lychee_dbf     record, four modes         sign-off     +0.166      0         +0.080 fast   n/a       n/a    803,756      `release_1.9`_
W19   lychee_dbf     sign-off, release bars     sign-off     +0.166      0         +0.080 fast   n/a       0      803,756      `release_1.9`_
R23   lychee_dbf_sq  record, four modes         sign-off     +0.096      0         +0.046 fast   n/a       n/a    824,360      `release_1.9`_
W21   lychee_dbf_sq  sign-off, release bars     sign-off     +0.096      0         +0.046 fast   n/a       0      824,360      `release_1.9`_
C8    both           own checks on E3 and E12   sign-off     +0.166      0         +0.050 fast   n/a       n/a    n/a          `release_1.9`_
C9    both           derivative's own checks    sign-off     +0.096      0         +0.045 fast   n/a       n/a    n/a          `release_1.9`_
H12   both           hand-off of release 1.9    hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.9`_
H13   both           derivative's hand-off      hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.9`_
C10   both           trunk floor on 1.9, 2.1    sign-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.10`_
E13   lychee_dbf     floor on scaled wires      route        n/r         n/r       n/r           n/r       n/r    n/r          `release_1.10`_
Z15   lychee_dbf_sq  floor on scaled wires      route        n/r         n/r       n/r           n/r       n/r    n/r          `release_1.10`_
E14   lychee_dbf     floor, no leaf bound       route        n/r         n/r       n/r           n/r       n/r    n/r          `release_1.10`_
E15   lychee_dbf     floor as committed, copy   GDS          n/r         n/r       n/r           n/r       0      n/r          `release_1.10`_
Z16   lychee_dbf_sq  floor, copy                GDS          n/r         n/r       n/r           n/r       0      n/r          `release_1.10`_
E16   lychee_dbf     REVISION 5, not taken      GDS          n/r         n/r       n/r           n/r       n/r    n/r          `release_1.10`_
E17   lychee_dbf     fast floor, release 1.10   GDS          +0.150      0         +0.080 fast   n/r       0      803,678      `release_1.10`_
Z18   both           fast floor, release 2.2    GDS          +0.180      0         +0.067 fast   n/r       0      825,884      `release_1.10`_
W22   dbf_dish       sign-off, release bars     sign-off     +0.303      0         +0.123 fast   n/a       0      738,655      `release_1.10`_
W24   dbf_dish_sq    sign-off, release bars     sign-off     +0.099      0         +0.109 fast   n/a       0      732,457      `release_1.10`_
R24   lychee_dbf     record, four modes         sign-off     +0.150      0         +0.080 fast   n/a       n/a    803,678      `release_1.10`_
W23   lychee_dbf     sign-off, release bars     sign-off     +0.150      0         +0.080 fast   n/a       0      803,678      `release_1.10`_
R25   lychee_dbf_sq  record, four modes         sign-off     +0.180      0         +0.067 fast   n/a       n/a    825,884      `release_1.10`_
W25   lychee_dbf_sq  sign-off, release bars     sign-off     +0.180      0         +0.067 fast   n/a       0      825,884      `release_1.10`_
C11   both           own checks on E3 and E17   sign-off     +0.150      0         +0.050 fast   n/a       n/a    n/a          `release_1.10`_
C12   both           derivative's own checks    sign-off     +0.099      0         +0.067 fast   n/a       n/a    n/a          `release_1.10`_
H14   both           hand-off of release 1.10   hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.10`_
H15   both           derivative's hand-off      hand-off     n/a         n/a       n/a           n/a       n/a    n/a          `release_1.10`_
====  =============  =========================  ===========  ==========  ========  ============  ========  =====  ===========  ==========================

.. _first_synthesis: first_synthesis.rst
.. _placement: placement.rst
.. _partition_route: partition_route.rst
.. _top_route: top_route.rst
.. _signoff_dbf_dish: signoff_dbf_dish.rst
.. _signoff_lychee_dbf: signoff_lychee_dbf.rst
.. _own_checks: own_checks.rst
.. _tool_hooks: tool_hooks.rst
.. _trunk_study: trunk_study.rst
.. _partition_mutants: partition_mutants.rst
.. _signoff_release: signoff_release.rst
.. _handoff: handoff.rst
.. _partition_views: partition_views.rst
.. _partition_bench: partition_bench.rst
.. _signoff_release_1.1: signoff_release_1.1.rst
.. _release_1.1: release_1.1.rst
.. _top_bench_1.2: top_bench_1.2.rst
.. _release_1.2: release_1.2.rst
.. _power_1.2: power_1.2.rst
.. _partition_layout_1.3: partition_layout_1.3.rst
.. _release_1.3: release_1.3.rst
.. _partition_bench_1.4: partition_bench_1.4.rst
.. _top_bench_1.4: top_bench_1.4.rst
.. _partition_budget_1.4: partition_budget_1.4.rst
.. _release_1.4: release_1.4.rst
.. _base_layers_1.5: base_layers_1.5.rst
.. _release_1.5: release_1.5.rst
.. _eco_trial_1.5: eco_trial_1.5.rst
.. _eco_timebase_1.6: eco_timebase_1.6.rst
.. _clk_pkt_tree_1.5: clk_pkt_tree_1.5.rst
.. _release_1.6: release_1.6.rst
.. _capture_atspeed_1.7: capture_atspeed_1.7.rst
.. _release_1.7: release_1.7.rst
.. _release_1.8: release_1.8.rst
.. _square_2.0: square_2.0.rst
.. _release_1.9: release_1.9.rst
.. _release_1.10: release_1.10.rst
