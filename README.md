# Ceroxylon-EC

Ceroxylon-EC is the echo and NEXT canceller of one 1000BASE-T port. It takes
the four transmitted PAM5 symbol streams and the four slicer errors, and
returns one 14-bit replica per wire pair exactly 52 symbol periods after its
symbol entered. Each of four identical hardened partitions (`cx_pair`) holds
an 80-tap echo canceller and three 16-tap NEXT cancellers, adapted by a
decimated sign-error LMS, with its 128 coefficients in four
`RM_IHPSG13_2P_64x32_c2` macros. The top level (`ceroxylon`) holds the
symbol FIFO and bus, block sequencing, the error and replica crossings and
the register port. The design is closed on IHP SG13G2 at 137.5 MHz in a
strip four times as long as it is wide.

![placed partition](runs/cx_pair_placed.png)

## Targets and results

Figures come from the runs named in runs/ on commit 3dc198b (the RTL is
unchanged since e371a59). Setup is at the slow corner with 5% OCV and 3%
uncertainty, hold at the fast corner.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Engine clock | 137.5 MHz (7.272 ns), slow corner | partition WNS +0.254 ns placed, -0.007 ns after the clock tree; top +0.128 ns placed, +0.223 ns after the tree | flow stages, runs/runs.rst |
| Hold | 50 ps uncertainty, fast corner | partition +0.049 ns, top +0.052 ns after the tree | flow stages |
| Throughput | one block per 16 engine cycles | 16 (every block processed at 16.02 cycles available) | bench `back_to_back` |
| Replica latency | exactly 52 symbol periods | 52 | bench `workload` |
| Sustained run | bit-exact, no writeback dropped or deferred | 1,108 blocks bit-exact, closed loop | bench `workload` |
| Adaptation | coefficients converge | misalignment 1.0 to 0.027, error 19.3 to 0.85 | model test |
| Memory | at most 20 macros, no withdrawn shape | 16 `RM_IHPSG13_2P_64x32_c2`; none in either netlist | withdrawn-macro check |
| Cells | 17,000 a partition, 9,000 top | 34,728 a partition, 9,371 top (synthesis, ABC buffers removed) | trial synthesis |
| Outline | 4:1 at 52% | 4,875 x 1,232 um; partition 1,171.2 x 1,081.08 um | trial synthesis |
| Channels | at most 30 um | 20.16 um | top floorplan |
| Routing layers | partition Metal1-5, top to TopMetal1 | set in the flow and held by the floorplan check | floorplan check |
| Global route | no overflow | partition 26 at best (280 first), top 66 | flow stages |
| Static IR drop | under 3% (1.5% + 1.4%) | not measured | |
| DRC and LVS | clean | not reached | |
| Coverage | 90% of lines and branches | 100% and 100% (two points excluded) | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19; partition 26 and 19 | signoff mutants |

## Status

The design is not signed off. The RTL, model and testbench are complete for
the specification, and both levels are placed, scan-stitched and clock-tree
synthesized at 137.5 MHz. Closed:

- specification, interface and review table (doc/), with three short-pulse
  reset cases left open there;
- bench, coverage and mutants at both levels, the model's convergence test
  and the four-state check, all in CI;
- placement of both levels within 5% of the period, full scan and clock
  trees at both levels.

Open, each in signoff/pending:

- global routing overflows at both levels (partition 26 at best, where nets
  cross the middle macros; top 66 in the pin fields below partitions a and
  b), so neither
  level is detail-routed and there is no GDS, DRC, LVS, IR drop or whole
  sign-off run;
- the top's regional clock trees spread arrivals from 0.90 to 2.80 ns;
- the scan flush, flat timing and IR-sum scripts have no routed netlist to
  run on;
- RTL freeze is not declared.

## Use

The test command, run by CI:

    make ci

It needs the tools of the machine image: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog 13, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `make ci` runs the locked-limit comparison, the model's
convergence test, the four-state check, signoff's design, bench and mutant
checks of the top, the partition's flow through global placement with its
floorplan and withdrawn-macro checks, and signoff's early checks of both
levels. `make signoff` rebuilds every level and runs the whole sign-off; it
takes hours and runs outside CI.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and its convergence test |
| `tb/` | top-level testbench |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | technology set-up, synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |
