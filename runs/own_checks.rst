The project's own checks
========================

Run C1 of the run table: ``make signoff-checks scan-shift xprop`` on the layouts of the
frozen RTL (partition of run S1, top of run S2). These checks cover the targets that the
sign-off command does not measure. Each fails on a missing or unreadable input and was
seen to fail once on a deliberately bad one.

Trunk report (E1), slow and fast corners::

      u_cg_dish0    u_cg_dish0.u_cell       1.853 ns        1.853   0.282 ns
      u_cg_dish1    u_cg_dish1.u_cell       1.854 ns        1.854   0.259 ns
      u_cg_dish2    u_cg_dish2.u_cell       1.853 ns        1.853   0.278 ns
      u_cg_dish3    u_cg_dish3.u_cell       1.854 ns        1.854   0.271 ns
      u_cg_lms      u_cg_lms.u_cell         1.790 ns        1.790   0.297 ns
      u_cg_pack     u_cg_pack.u_cell        1.907 ns        1.907   0.277 ns
    ok   slow u_cg_dish0 clock pin reached at 1.853 ns (top), 1.853 ns (flat), window 1.6 to 2.0 ns
    ok   slow u_cg_dish1 clock pin reached at 1.854 ns (top), 1.854 ns (flat), window 1.6 to 2.0 ns
    ok   slow u_cg_dish2 clock pin reached at 1.853 ns (top), 1.853 ns (flat), window 1.6 to 2.0 ns
    ok   slow u_cg_dish3 clock pin reached at 1.854 ns (top), 1.854 ns (flat), window 1.6 to 2.0 ns
    ok   slow u_cg_lms clock pin reached at 1.790 ns (top), 1.790 ns (flat), window 1.6 to 2.0 ns
    ok   slow u_cg_pack clock pin reached at 1.907 ns (top), 1.907 ns (flat), window 1.6 to 2.0 ns
      block       14263      4.476    4.756    0.280 ns
    ok   slow insertion 4.756 ns, at most 5.1 ns
    ok   slow block skew 0.280 ns, at most 0.7 ns
    ok   slow u_dish0 skew 0.187 ns, at most 0.5 ns
    ok   slow u_dish1 skew 0.187 ns, at most 0.5 ns
    ok   slow u_dish2 skew 0.186 ns, at most 0.5 ns
    ok   slow u_dish3 skew 0.186 ns, at most 0.5 ns
      u_cg_dish0    u_cg_dish0.u_cell       0.850 ns        0.850   0.118 ns
      u_cg_dish1    u_cg_dish1.u_cell       0.851 ns        0.851   0.109 ns
      u_cg_dish2    u_cg_dish2.u_cell       0.850 ns        0.850   0.116 ns
      u_cg_dish3    u_cg_dish3.u_cell       0.850 ns        0.850   0.114 ns
      u_cg_lms      u_cg_lms.u_cell         0.826 ns        0.826   0.126 ns
      u_cg_pack     u_cg_pack.u_cell        0.894 ns        0.894   0.119 ns
    MISS fast u_cg_dish0 clock pin reached at 0.850 ns (top), 0.850 ns (flat), window 1.6 to 2.0 ns, which the fast corner can't reach
    MISS fast u_cg_dish1 clock pin reached at 0.851 ns (top), 0.851 ns (flat), window 1.6 to 2.0 ns, which the fast corner can't reach
    MISS fast u_cg_dish2 clock pin reached at 0.850 ns (top), 0.850 ns (flat), window 1.6 to 2.0 ns, which the fast corner can't reach
    MISS fast u_cg_dish3 clock pin reached at 0.850 ns (top), 0.850 ns (flat), window 1.6 to 2.0 ns, which the fast corner can't reach
    MISS fast u_cg_lms clock pin reached at 0.826 ns (top), 0.826 ns (flat), window 1.6 to 2.0 ns, which the fast corner can't reach
    MISS fast u_cg_pack clock pin reached at 0.894 ns (top), 0.894 ns (flat), window 1.6 to 2.0 ns, which the fast corner can't reach
      block       14263      1.971    2.158    0.186 ns
    ok   fast insertion 2.158 ns, at most 5.1 ns
    ok   fast block skew 0.186 ns, at most 0.7 ns
    ok   fast u_dish0 skew 0.079 ns, at most 0.5 ns
    ok   fast u_dish1 skew 0.079 ns, at most 0.5 ns
    ok   fast u_dish2 skew 0.079 ns, at most 0.5 ns
    ok   fast u_dish3 skew 0.079 ns, at most 0.5 ns

The six fast-corner misses are review finding R9: the kit's cells run about 2.05 times
faster at the fast corner, against the window's ratio of 1.25, so no trunk that meets the
slow window and the 5.1 ns bound reaches 1.6 ns at the fast corner. They stand as a
pending item with these figures.

Gate enables (E2), each against its gate's clock pin::

    mode   corner check  gate         slack ns  enable flop
    func   slow   setup  u_cg_dish0      3.498  u_control.gate_dish[0]$_DFF_PP1_/Q
    func   slow   setup  u_cg_dish1      3.523  u_control.gate_dish[1]$_DFF_PP1_/Q
    func   slow   setup  u_cg_dish2      3.513  u_control.gate_dish[2]$_DFF_PP1_/Q
    func   slow   setup  u_cg_dish3      3.548  u_control.gate_dish[3]$_DFF_PP1_/Q
    func   slow   setup  u_cg_lms        3.511  u_control.gate_lms$_DFF_PP1_/Q
    func   slow   setup  u_cg_pack       3.187  u_control.gate_pack$_DFF_PP1_/Q
    func   slow   hold   u_cg_dish0      3.046  u_control.gate_dish[0]$_DFF_PP1_/Q
    func   slow   hold   u_cg_dish1      3.025  u_control.gate_dish[1]$_DFF_PP1_/Q
    func   slow   hold   u_cg_dish2      3.036  u_control.gate_dish[2]$_DFF_PP1_/Q
    func   slow   hold   u_cg_dish3      3.004  u_control.gate_dish[3]$_DFF_PP1_/Q
    func   slow   hold   u_cg_lms        3.055  u_control.gate_lms$_DFF_PP1_/Q
    func   slow   hold   u_cg_pack       3.269  u_control.gate_pack$_DFF_PP1_/Q
    func   fast   hold   u_cg_dish0      1.296  u_control.gate_dish[0]$_DFF_PP1_/Q
    func   fast   hold   u_cg_dish1      1.286  u_control.gate_dish[1]$_DFF_PP1_/Q
    func   fast   hold   u_cg_dish2      1.291  u_control.gate_dish[2]$_DFF_PP1_/Q
    func   fast   hold   u_cg_dish3      1.279  u_control.gate_dish[3]$_DFF_PP1_/Q
    func   fast   hold   u_cg_lms        1.305  u_control.gate_lms$_DFF_PP1_/Q
    func   fast   hold   u_cg_pack       1.350  u_control.gate_pack$_DFF_PP1_/Q
    shift  slow   setup  u_cg_dish0     35.114  u_control.gate_dish[0]$_DFF_PP1_/Q
    shift  slow   setup  u_cg_dish1     35.139  u_control.gate_dish[1]$_DFF_PP1_/Q
    shift  slow   setup  u_cg_dish2     35.129  u_control.gate_dish[2]$_DFF_PP1_/Q
    shift  slow   setup  u_cg_dish3     35.164  u_control.gate_dish[3]$_DFF_PP1_/Q
    shift  slow   setup  u_cg_lms       35.127  u_control.gate_lms$_DFF_PP1_/Q
    shift  slow   setup  u_cg_pack      34.803  u_control.gate_pack$_DFF_PP1_/Q
    shift  slow   hold   u_cg_dish0      3.047  u_control.gate_dish[0]$_DFF_PP1_/Q
    shift  slow   hold   u_cg_dish1      3.025  u_control.gate_dish[1]$_DFF_PP1_/Q
    shift  slow   hold   u_cg_dish2      3.036  u_control.gate_dish[2]$_DFF_PP1_/Q
    shift  slow   hold   u_cg_dish3      3.005  u_control.gate_dish[3]$_DFF_PP1_/Q
    shift  slow   hold   u_cg_lms        3.055  u_control.gate_lms$_DFF_PP1_/Q
    shift  slow   hold   u_cg_pack       3.269  u_control.gate_pack$_DFF_PP1_/Q
    shift  fast   hold   u_cg_dish0      1.296  u_control.gate_dish[0]$_DFF_PP1_/Q
    shift  fast   hold   u_cg_dish1      1.286  u_control.gate_dish[1]$_DFF_PP1_/Q
    shift  fast   hold   u_cg_dish2      1.291  u_control.gate_dish[2]$_DFF_PP1_/Q
    shift  fast   hold   u_cg_dish3      1.279  u_control.gate_dish[3]$_DFF_PP1_/Q
    shift  fast   hold   u_cg_lms        1.305  u_control.gate_lms$_DFF_PP1_/Q
    shift  fast   hold   u_cg_pack       1.350  u_control.gate_pack$_DFF_PP1_/Q

Flat timing of the whole hierarchy, worst slack per mode and corner::

    mode   corner clock    check  WNS ns     TNS ns  failing endpoints
    func   slow   clk_dsp  setup    0.276      0.000        0
    func   slow   clk_dsp  hold     0.227      0.000        0
    func   slow   clk_pkt  setup    0.782      0.000        0
    func   slow   clk_pkt  hold     0.226      0.000        0
    func   slow   hclk     setup    2.102      0.000        0
    func   slow   hclk     hold     0.493      0.000        0
    func   fast   clk_dsp  setup    3.296      0.000        0
    func   fast   clk_dsp  hold     0.092      0.000        0
    func   fast   clk_pkt  setup    2.797      0.000        0
    func   fast   clk_pkt  hold     0.099      0.000        0
    func   fast   hclk     setup    3.639      0.000        0
    func   fast   hclk     hold     0.174      0.000        0
    shift  slow   clk_dsp  setup   20.718      0.000        0
    shift  slow   clk_dsp  hold     0.227      0.000        0
    shift  slow   clk_pkt  setup   19.303      0.000        0
    shift  slow   clk_pkt  hold     0.226      0.000        0
    shift  slow   hclk     setup   19.353      0.000        0
    shift  slow   hclk     hold     0.493      0.000        0
    shift  fast   clk_dsp  setup   21.875      0.000        0
    shift  fast   clk_dsp  hold     0.092      0.000        0
    shift  fast   clk_pkt  setup   21.260      0.000        0
    shift  fast   clk_pkt  hold     0.099      0.000        0
    shift  fast   hclk     setup   21.232      0.000        0
    shift  fast   hclk     hold     0.174      0.000        0

Floorplan figures::

    ok   partition utilization 51.04%, at most 52.0%
    ok   channel u_dish0 and u_dish2, across: 37.80 um, at most 40.0 um
    ok   channel u_dish1 and u_dish3, across: 37.80 um, at most 40.0 um
    ok   TopMetal2 TM2.bR: 0 places under 5 um

Clock-path slew: no constraint file sets a clock-path transition limit, so there is
nothing to measure; sign-off's own clock slew check (150 ps at the typical corner) passes.

Scan shift: every chain of both levels returns its pattern after exactly the length the
flow stitched (partition chains 1,314 to 1,466 flops, top chains up to 5,279 with the
partition chains joined through their ports). Four-state reset: no control output of the
top is unknown from 320 ns after the resets to 4,320 ns.
