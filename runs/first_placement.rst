First placement
===============

The first full netlist (width 4, flat ORFS synthesis) went through the project's floorplan, scan swap,
global placement and scan stitch in two runs. Detailed placement was stopped in its electrical repair.

- Run A removed the synthesis buffers before sizing the core. Its figures are below.
- Run B is the committed flow (commit 12ad2c5, repeated from a clean clone as CI runs it), which keeps
  the synthesis buffers, builds a buffer tree for scan_enable by chain, and legalizes the global placement
  for the checks. Its figures follow run A's.

What the tools said
-------------------

::

    [INFO FLW-0020] outline: 20286 flops, 17593.0 um2 of cells and macros with flops as SDFHx1_ASAP7_75t_R
    [INFO FLW-0024] core 367.470 x 92.070 um at 52.0%
    [INFO IFP-0105] Number of instances:                 111616
    [INFO GPL-0041] Total routing overflow: 219.7703
    [INFO GPL-0042] Number of overflowed tiles: 2169 (2.03%)
    [INFO GPL-1014] Final placement area: 18540.08 (+1.84%)
    Design area 17699 um^2 52% utilization.
    worst slack max -358550.69

Run B::

    [INFO FLW-0020] outline: 20290 flops, 19115.1 um2 of cells and macros with flops as SDFHx1_ASAP7_75t_R
    [INFO FLW-0024] core 382.482 x 96.120 um at 52.0%
    [INFO IFP-0105] Number of instances:                 132445
    [INFO GPL-0042] Number of overflowed tiles: 3037 (2.62%)
    [INFO GPL-1014] Final placement area: 19853.59 (+0.63%)
    Design area 19232 um^2 52% utilization.
    worst slack max -2177.61
    tns max -12332540.00

Diagnosis
---------

- The outline follows the sizing. Counted with every flop as SDFHx1, the netlist gives a core of
  367.47 x 92.07 um without the synthesis buffers (run A) and 382.48 x 96.12 um with them (run B), about
  1.4 and 1.5 times the plan's 310 x 78 um, because the netlist is 2.6 times the planned cell count.
- Run B's worst slack of -2.18 ns at global placement is an estimate with no repair of slew and fanout
  yet, so it does not yet say how far placed timing is from the period.
- Run A's worst slack of -358 ns after global placement is not a timing figure. Synthesis buffers are removed
  before the floorplan, and two nets are left with 14,830 loads (the logic reset) and 20,286 loads
  (scan_enable after the swap), whose estimated slews swamp every path through them.
- repair_design in the timing-driven placer did not finish its first pass in 20 minutes on 112,000 nets.
  In detailed placement, without a fanout limit, it made no progress in 30 minutes. With
  ``set_max_fanout 32`` it repaired 108,000 of 113,653 nets in 16 minutes and then slowed to about 1,000
  nets in 10 minutes on the remaining high-fanout nets. We stopped it after 60 minutes.

Next steps
----------

None of these has been run yet.

- A register tree for the logic reset in the RTL (a copy per unit region), so that no reset net drives
  more than a few thousand flops, and a buffer tree for scan_enable from the scan stage, by chain.
- A fanout limit in the SDC, so that repair clusters by fanout before it repairs slew.
- Until detailed placement runs in a time that CI can afford, CI stops after the scan stitch of global
  placement and runs the floorplan check and the early sign-off there.

Not checked
-----------

Placed timing at SS was not measured in this run, so the merge loop's slack (design review R11) and the
density south of the bank row (R10) are still open.
