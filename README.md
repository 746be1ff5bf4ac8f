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

Figures come from the flow runs named in runs/ on commit fff55e6 and from
the `signoff run` of both levels on that tree. The RTL is frozen at
e371a59. Setup is at the slow corner with 5% OCV and 3% uncertainty, hold
at the fast corner.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Engine clock | 137.5 MHz (7.272 ns), slow corner | partition: sign-off setup -1.977 ns (37 endpoints, `half_sum` to the accumulators); top met in sign-off | signoff slack, runs/runs.rst |
| Hold | 50 ps uncertainty, fast corner | partition met in sign-off; top -0.129 ns in sign-off (10 endpoints at partition inputs) | signoff slack |
| Throughput | one block per 16 engine cycles | 16 (every block processed at 16.02 cycles available) | bench `back_to_back` |
| Replica latency | exactly 52 symbol periods | 52 | bench `workload` |
| Sustained run | bit-exact, no writeback dropped or deferred | 1,108 blocks bit-exact, closed loop | bench `workload` |
| Adaptation | coefficients converge | misalignment 1.0 to 0.027, error 19.3 to 0.85 | model test |
| Memory | at most 20 macros, no withdrawn shape | 16 `RM_IHPSG13_2P_64x32_c2`; none in either netlist | withdrawn-macro check |
| Cells | 17,000 a partition, 9,000 top | 43,272 a partition and 16,483 top after routing (34,728 and 9,371 at synthesis) | final stages |
| Outline | 4:1 at 52%, fixed at RTL freeze | core 5,894,033 um2, 4,855 x 1,214 um from 52%; die laid out 4,875 x 1,232 um | specification, First sizes |
| Channels | at most 30 um | 20.16 um | top floorplan |
| Routing layers | partition Metal1-5, top to TopMetal1 | as specified, held by the floorplan check | floorplan check |
| Global route | no overflow | 0 at both levels | global route stages |
| Detailed route | clean | 0 router violations at both levels; antennas 0 partition, 2 top | route stages |
| Static IR drop | under 3% (1.5% + 1.4%) | partition VDD 0.595%, VSS 0.143%; top VDD 1.796% against its 1.4% share; 2.391% together, added by hand (the IR-sum script waits for the top's report) | signoff ir |
| DRC and LVS | clean | partition DRC: 1,002 markers (M5.b, TopVia1 width and space in the grid); top DRC running at landing; LVS: partition one VDD-VSS short, top 3 opens and 11 wires touching the partition's edge | signoff drc, lvs |
| Coverage | 90% of lines and branches | 100% and 100% (two points excluded), in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19; partition 26 and 19 | signoff mutants |


## Status

The design is not signed off. Both levels reach GDS: the partition and the
top are routed with no router violation, and `signoff run` was started
whole at both levels on those layouts. Its results at landing, and every
miss, stand in signoff/pending.

Closed:

- specification, interface and review table (doc/), every review case
  closed, the short reset pulses by the interface's minimum reset width;
- RTL freeze at e371a59, and the outline that 52% gives (specification,
  First sizes and RTL freeze);
- bench, coverage and mutants at both levels, the model's convergence test
  and the four-state check, all in CI;
- full scan at both levels (4 chains in each partition, 3 at the top), and
  the scan flush of the routed netlists at both levels, which fails on a cut
  link at each level;
- global routing without overflow and detailed routing without violations
  at both levels, GDS of both, the partition's antennas clean;
- sign-off at both levels: equivalence, RTL checks, crossings, placement,
  grid, corners and coverage pass; the partition's macros, power and hold
  pass, and the top's mutants.

Open, each in signoff/pending with its figure:

- partition setup -1.977 ns and capacitance on the `half_sum` nets into
  the accumulators, which the global route underestimated;
- top hold misses at the partitions' inputs (-0.129 ns), which no repair on
  the routed wires reaches yet;
- three top nets left open by the second antenna round, two antenna nets,
  and top wires that touch the partition's edge, since the top was routed
  against the global-routed partition's abstract;
- top IR drop 1.796% against its 1.4% share; slew and capacitance misses
  at both levels;
- gate-level runs of the top's synthesized netlist stop on the partition's
  pending-write assertion, not yet diagnosed;
- VDD-VSS shorts in the partition, one on Metal5 in its grid (routing
  check) and one at a cell on the north edge (LVS);
- the partition's DRC markers in its grid (Metal5 spacing, TopVia1 width
  and space), its clock port skew (0.630 ns) and clock slew, and gate-level
  runs of its synthesized netlist, which stop on the replica-alignment
  assertion;
- the top's DRC, still running at landing; flat timing, which fails on the
  three open nets; the IR sum, which waits for the top's report; and the
  recorded whole run (`--record`) at both levels.

The partition's whole run ended SIGNOFF FAIL: its misses, and pending rows
that had gone stale by the time it started, which the landed pending file
no longer has.

The top is laid out against timing views that the flow writes from the
partition's global-routed database, so that both levels route side by
side. Sign-off times the top against the routed partition's views.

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
