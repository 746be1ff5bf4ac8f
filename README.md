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

![routed partition](runs/cx_pair_routed.png)

![routed top](runs/ceroxylon_routed.png)

## Targets and results

Figures come from the flow runs named in runs/ and from `signoff run` of
both levels. The layouts were built by the flow at 299d441, and sign-off
ran on that tree with the pending file of b759026. Since then only the
partition's view stage has changed (87809f4): the top's ECO and sign-off
used views that the old stage wrote. The RTL is frozen at e371a59. Setup is at the slow
corner with 5% OCV and 3% uncertainty, hold at the fast corner.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Engine clock | 137.5 MHz (7.272 ns), slow corner | partition +0.056 ns in sign-off; top -0.063 ns at one endpoint (FIFO write enable) | signoff slack |
| Hold | 50 ps uncertainty, fast corner | partition -0.003 ns at one scan path; top -0.020 ns at one scan input | signoff slack |
| Throughput | one block per 16 engine cycles | 16 (every block processed at 16.02 cycles available) | bench `back_to_back` |
| Replica latency | exactly 52 symbol periods | 52 | bench `workload` |
| Sustained run | bit-exact, no writeback dropped or deferred | 1,108 blocks bit-exact, closed loop | bench `workload` |
| Adaptation | coefficients converge | misalignment 1.0 to 0.027, error 19.3 to 0.85 | model test |
| Memory | at most 20 macros, no withdrawn shape | 16 `RM_IHPSG13_2P_64x32_c2`; none in either netlist | withdrawn-macro check |
| Cells | 17,000 a partition, 9,000 top | 43,362 a partition and 16,489 top after the ECO (36,004 and 9,371 at synthesis) | ECO stages |
| Outline | 4:1 at 52%, fixed at RTL freeze | core 5,894,033 um2, 4,855 x 1,214 um from 52%; die laid out 4,875 x 1,232 um | specification, First sizes |
| Utilisation | 52% at synthesis | 52.9% at synthesis, 63.8% with the trees; bands 62 to 65% | utilisation script |
| Channels | at most 30 um | 20.16 um | top floorplan |
| Routing layers | partition Metal1-5, top to TopMetal1 | as specified, held by the floorplan check | floorplan check |
| Global route | no overflow | 0 at both levels | global route stages |
| Detailed route | clean | 0 router violations at both levels; antennas 0 partition, 2 top | ECO stages, signoff antenna |
| Static IR drop | under 3% (1.5% + 1.4%) | partition VDD 0.524%, VSS 0.122%; top VDD 0.099%, VSS 0.117%; together VDD 0.623%, VSS 0.238% | signoff ir, IR-sum script |
| Power | workload of the sustained run | 399.8 mW in the top's run, 95.4 mW in the partition's, typical corner | signoff power |
| DRC and LVS | clean | clean at both levels | signoff drc, lvs |
| Coverage | 90% of lines and branches | 100% and 100% (two points excluded), in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19; partition 26 and 19 | signoff mutants |

## Status

The design is not signed off. Both levels were rebuilt in this pass with a
wire model fitted to the sign-off extraction and an ECO stage on the routed
wires, and `signoff run` ran whole at both levels with `--record`. The top's
run ended SIGNOFF OPEN: everything that fails there is on the pending list.

The partition's run ended SIGNOFF FAIL on one item that was not yet on the
pending list when it started: a scan hold path 3 ps short. Everything else
that fails is listed. Its DRC, LVS, routing, antennas, grid, IR drop,
power and gate-level runs pass.

Closed:

- specification, interface and review table (doc/), every review case
  closed, the short reset pulses by the interface's minimum reset width;
- RTL freeze at e371a59, and the outline that 52% gives (specification,
  First sizes and RTL freeze);
- bench, coverage and mutants at both levels, the model's convergence test
  and the four-state check, all in CI;
- full scan at both levels (4 chains in each partition, 19 at the top, 16
  of them through the partitions), and the scan flush of the routed
  netlists at both levels, which fails on a cut link at each level;
- global routing without overflow, detailed routing without violations,
  GDS and routed pictures at both levels;
- partition: setup met (+0.056 ns), DRC, LVS, antennas, grid shorts, IR
  drop, power and clock slew;
- top: DRC, LVS, routing, parasitics, the partition abstract (the
  partition's layout view now obstructs its whole outline, so the top never
  routes into it), IR drop within its share, and the top's antenna rounds
  with routed cells locked;
- the IR sum of both levels: VDD 0.623%, VSS 0.238%, under the 3%;
- gate-level runs at both levels: the testbench keeps assertions off until
  the engine reset has acted, 22 engine edges after the pin falls;
- utilisation of the block and of each region, and clock latency across
  levels (utilisation script).

Open, each in signoff/pending with its figure:

- partition: hold -0.003 ns on one scan path; clock port skew 0.695 ns
  against 0.5 (the update block's write-data registers behind crossing
  splits of a gated tree); 4 capacitance misses on the half-sum nets and
  one SRAM input slew;
- top: setup -0.063 ns at the FIFO's write enable and hold -0.020 ns at one
  scan input; 14 slew and 7 capacitance misses (bus stages into the
  partitions), which the top's ECO leaves alone; clock slew 176.5 ps at 15
  pins; 2 antenna nets; `levels`, since the partition's run reads FAIL;
- flat timing across both levels: setup -0.500 ns at the scan outputs and
  hold -0.307 ns at the partitions' inputs. The top's run reads less because
  the partition's timing views were written without wire loads (clock tree
  path 0.93 ns where it is 1.31). The view stage now reads the extracted
  wires, but the top in this pass was repaired and signed off against the
  old views. Against a fast view written with wires, the top's layout reads
  -0.569 ns of hold at `u_pair_b/sym_word[1]` (TNS -8.0 ns), so its ECO
  must run again on the new views.

The partition's route stage keeps its own antenna rounds in this pass,
while the top's route stage and the ECO use flow/detailed_route.tcl.

## Use

The test command, run by CI:

    make ci

It needs the tools of the machine image: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog 13, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `make ci` runs the locked-limit comparison, the model's
convergence test, the four-state check, signoff's design, bench, mutant and
coverage checks of both levels, the partition's flow through global
placement with its floorplan and withdrawn-macro checks, the IR-sum script
on its pass and fail cases, and signoff's early checks of both levels.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` whole at both levels, then the project's own scripts: the scan
flush at both levels, flat timing, the IR sum, utilisation and clock
latency across levels, the four-state check and the withdrawn-macro check.
It takes hours and runs outside CI.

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
