=================================================
S6 and S7 Derived outline and the RTL's names
=================================================

Runs S6 and S7 rebuilt the slice from synthesis on the outline that the
specification derives at 52 % utilization (section 8.1): a die of 116.532 x
173.88 um in place of 119.988 x 173.88 um. Both ran ``signoff run
signoff/swe_slice.toml -j 6 --record``.

1 Run S6
========

Run S6 changed three things against run S5: the series rings ``ring_a``
and ``ring_b`` were packed, which the ``rtl`` report of run S5 called for,
the outline was narrowed, and the hold margin of the repair went from 10 to
20 ps for the scan link that missed hold by 3.4 ps in run S5. The larger
margin cost hold buffers:

::

  [INFO RSZ-0046] Found 4820 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4745 hold buffers.

The command's verdict was SIGNOFF FAIL with 25 checks passed. ``slack``
passed every item and failed only on the stale pending row for the scan
link, which was removed. ``rtl`` stayed open with 113 registers:

::

  registers fail 113 of 6384 registers' next states differ from the RTL:
  u_back.u_ens_rd.staged[1][0], u_back.u_ens_rd.staged[1][10], ...

The points file showed three causes. Two more unpacked arrays, the staging
register ``staged`` of the series read and the peak unit's ``held``, were
named as wide words by synthesis, as the rings had been. Synthesis also
recoded the ring node's 2-bit ``read_select`` one-hot (``read_select[1]``
to ``[3]``), so its bits could not be paired. The ring bits that follow
``staged`` (``series_b[12]`` to ``[23]`` and ``[36]`` to ``[47]``) and the
ring output word that follows ``read_select`` failed as a consequence.

2 Run S7
========

Run S7 packed ``staged``, ``held`` and the two combinational series arrays,
kept ``read_select`` binary with ``fsm_encoding = "none"``, and lowered the
hold margin to 15 ps. The repair after the tree then inserted 1,715 hold
buffers instead of 4,745. Global routing read -31.7 ps of setup before the
extraction; on the extracted routed slice the new timing ECO stage read
+11.4 ps of setup and +10.8 ps of hold and changed nothing.

``signoff run signoff/swe_slice.toml -j 6 --record`` on run S7 (commit
0754796 for the flow, 49939e0 for the RTL) gave:

::

  PASS  slack        36 of 36 items passed, 279 s
  PASS  rtl          7 of 7 items passed, 1065 s
  SIGNOFF PASS swe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's own checks on the same database passed: the scan shift
through all five chains (1,540, 1,540, 1,540, 1,541 and 75 flip-flops),
the four-state check of ``dly_valid``, ``dly_last`` and ``ring_out_valid``,
utilization 53.3 % and SLVT 0 %.

3 Figures
=========

The table compares the three runs, each from the sign-off command's own
extraction and timing; S7's figures are those in ``runs/signoff.csv``.

============================  ================  ================  ================
Figure                        S5                S6                S7
============================  ================  ================  ================
slice die (um)                119.988 x 173.88  116.532 x 173.88  116.532 x 173.88
standard-cell area            7,110 um2         7,550 um2         7,292 um2
utilization (own check)       49.8 %            54.6 %            53.3 %
setup slack, func SS          +20.6 ps          +18.4 ps          +11.4 ps
hold slack, FF                -3.4 ps           +16.8 ps          +10.8 ps
hold slack, TT / SS           -2.0 / -0.05 ps   +21.5 / +26.8 ps  +14.7 / +21.2 ps
port skew, core_clk           32 ps             31 ps             34 ps
clock slew (TT, limit 60)     38.7 ps           46.4 ps           37.0 ps
power at TT                   55.6 mW           56.0 mW           55.9 mW
IR drop (limit 1.0 %)         0.48 %            0.48 %            0.55 %
rtl                           open              open, 113 regs    pass
verdict                       OPEN              FAIL (stale row)  PASS
============================  ================  ================  ================
