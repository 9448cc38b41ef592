# Nenagh-CSC

Nenagh-CSC is a four-carrier cycle-slip detector and corrector for a coherent
optical modem DSP. It takes one 592-bit word per cycle (32 soft symbols and
eight phase estimates of four carriers in two polarizations), tracks a common
phase model across the eight traces, runs eight 4-state Viterbi searches over
the quadrant offset of each trace, and gives the demapper the same symbols
rotated back into their quadrant, with a slip flag per trace. It runs at
1.0 GHz in ASAP7, with 32 symbols per cycle, no stalls and a constant latency
of 114 cycles. A 32-bit AHB-Lite slave holds the weights, thresholds,
smoother coefficients and slip counters.

![Routed layout](doc/images/routed-036.png)

The picture shows the routed block of run 036 (release 1.5): 191.7 by
128.5 um, the eight symbol memories in three columns in the east third and
the survivor and trace-store memories in two facing columns in the middle.
Its static drop map is doc/images/ir-vdd.png (run 036). Release 1.4's block
is doc/images/routed-035.png (run 035), and release 1.2's
doc/images/routed.png (run 030).

## Status

### Release 1.5: the quarter-turn tie-break, laid out

Release 1.5 is signed off at commit 027f1cd (run 036,
runs/036-release-1-5.rst). It is release 1.4's RTL with one mend that both
revisions share (commit 7d34496): a tie in the quarter-turn agreement goes
to the value that keeps the quarter frame of the previous accepted word,
and the lowest of the most votes wins only when that value is not among
them (specification 4.3). In release 1.4 the lowest value won every tie,
and the reference trace votes 0, so with one carrier enabled a slip of its
lower trace was flagged on its upper trace and both traces' symbols stayed
a quarter or half turn off. The specification (4.1, 4.3, 4.4), the
reference model, its self-test and its cases follow the rule. The bench
run `one_carrier` (each carrier alone, words in every cycle on a clean
link, slips on its lower and upper trace in turn, the lower first) fails on
release 1.4's RTL (4051c68) in both revisions and passes on this one, as do
`weights`, `common_jump` and `hreset_wait` and every other bench run. The
ID register still reads version 0x02, so software cannot tell release 1.5
from 1.3 or 1.4 by it.

The layout is new (`make signoff` from a fresh clone with an empty build
and home folder, 8 threads). Two changes were needed on the way:

- Skew: the ECO stage split a vit clock leaf for clock slew, which put
  five survivor flops 35 ps behind their leaf driver, and the core_clk skew
  read 87.8 ps (limit 80). The threshold stage's trim now moves LVT buffers
  between a region's gate and the latest sink to SLVT when no RVT pad on
  the path helps (flow/clock_trim.tcl, specification 10.3): two buffers,
  and the skew reads 74.0 ps.
- Bench list: `one_carrier` runs after `common_jump` in one entry, since
  sign-off's design check allows 12 runs, and synthesis is keyed on the
  file list of design_1_3.json rather than the whole file (flow/flow.mk).

The first whole sign-off run at 51e2909 ended in SIGNOFF FAIL on the design
check alone (13 bench runs). At 027f1cd, with every flow stage up to date by
its key, the whole sign-off run ended in SIGNOFF PASS (28 passed), the run
with the release bars (`--release`) in SIGNOFF PASS (29 passed), and `make
handoff` passed (LEF, SDC and model checks). Every own check passed on the
routed block (clock report, SLVT share, trunk check, port distance, spares,
scan clocks, scan shift, four-state reset).

Figures of release 1.5 (sign-off at SS unless stated): setup +4.4 ps,
hold +11.5 ps (FF), power 118.89 mW, standard-cell area 9,500.2 um2
without the spares (9,575.2 with them), 3,494 hold cells, static drop
1.10% on VDD and 1.08% on VSS, core_clk insertion 319.8 ps and skew
74.0 ps, clock slew at TT 51.8 ps, DRC, LVS and routing clean. Power is
0.13 mW above release 1.4 (118.76 mW) and within release 1.2's bound of
119.495 mW. 0.10 mW of the rise is in the sequential cells, where the
threshold stage kept 6,202 scan flops on RVT against 6,270; how the rest
splits was not measured, and none of it was recovered.

What an integrator sees change besides the function: 1,164 of the 1,241
signal pins stand elsewhere on their edges than in release 1.4 (by 2.5 um
at the median and 26.0 um at most, out_data[24]), since pin placement
follows the new placement. Edges, layers, pin count and supply pins are
unchanged (doc/integration.rst, section 14).

Open: control mutant 111 of the weight normalizer still survives
(signoff/pending). Not done: power recovery of the 0.13 mW, and a form of
the agreement with the votes taken less s_r, which is shorter and passed
the bench but was not laid out.

### Release 1.4: the phase model and AHB reset mends, laid out

Release 1.4 is signed off at commit 174564e (run 035,
runs/035-release-1-4.rst). It is revision 1.3's RTL with three mends that
both revisions share (commit 2df381b), with the specification, the reference
model, its cases and the bench brought into line:

- The common phase is a weighted mean for every setting of WEIGHT and
  CARRIER_EN. A sequential divider scales the enabled weights to a sum of
  256 after each write of CTRL or WEIGHT (specification 4.5). Before, the
  weighted sum was divided by 256 whatever the weights.
- A common move of any size between two accepted words is followed. Each
  word is taken against its reference trace, and the quarter turn is the one
  most enabled traces agree on, each less its own slip state (specification
  4.2 to 4.4). Before, a move of 128 to 384 LSB across a gap made every trace
  slip.
- hreadyout is high and hresp OKAY while the hresetn port is low (interface
  5.2). Before, hreadyout could stay low up to the third hclk edge of the
  reset.

The ID register still reads version 0x02, as in release 1.3. The bench
runs `weights`, `common_jump` and `hreset_wait` fail on the previous RTL
(d423c60) and pass on this one, in both revisions. The bench, coverage
(lines 100%, branches 186 of 187) and mutant checks pass (mutants 30 of 30
and 19 of 20). One control mutant survives, weight_normalizer.sv line 58
(the step counter loaded with 2 on a restart): it changes only the
normalized weight of trace 0, which no word uses while trace 0 is the
reference and which is cleared while carrier 0 is disabled, and it makes
the other weights land two cycles early within a pass, which the
specification leaves free (the weights follow a write within 74 cycles) and
the bench cannot see without a cycle-exact model of the pass. It is listed
in signoff/pending.

The block is laid out from revision 1.3's RTL in one run: `make signoff`
runs the flow, the ECO stage, the threshold stage (`make power-eco`: the
clock skew trim, then scan flops with slack moved to RVT), the whole
sign-off run of signoff/nenagh_csc_1_3.toml on its 7_pwr database and the
own checks. The metal-only change that built release 1.3 is no longer part
of the build: flow/metal_eco.tcl, scripts/base_check.sh and
flow/base_1_2.md5 stay in the tree, and `make metal-eco`, `make base-check`
and `make signoff-1-3` run them at commit f99f68c (doc/metal_eco.rst).

Run 035 is a fresh clone with an empty build folder and an empty home
folder at 8 threads. Its first `make signoff` (commit 5811068) ended in
SIGNOFF FAIL on faults alone, because the committed trunk plan was the
previous layout's; the plan was rewritten from the routed block (commit
174564e), and a second `make signoff` in the same clone found every flow
stage up to date by its key and ended in SIGNOFF PASS (28 passed), with
every own check passing. In the same clone the run with the release bars
(`--release`) ended in SIGNOFF PASS (29 passed) and `make handoff` passed
as a whole (LEF, SDC and model checks; doc/integration.rst, section 13).
What changed from the first layout of the mended RTL (run
034, not signed off) is in the two stages after routing:

- Skew: run 034 read 80.7 ps over all core_clk sinks (limit 80). The
  threshold stage now moves clock padding buffers on the latest sink's path
  from RVT to LVT while the skew exceeds 77 ps (flow/clock_trim.tcl,
  specification 10.3): one ctl pad, and the skew reads 71.6 ps.
- Hold cells: run 034 kept 5,795 (target 5,500). The ECO stage takes out a
  hold cell when its endpoints keep 15 ps on the extracted wires, where it
  kept 20 ps, the margin that covers the global-route estimate
  (specification 11.6): 2,484 cells go, and 3,501 remain.

Figures of release 1.4 (sign-off at SS unless stated): setup +13.4 ps,
hold +11.3 ps (shift, SS), power 118.76 mW, standard-cell area 9,469.7 um2
without the spares (9,544.8 with them), 3,501 hold cells, static drop
1.10% on VDD and 1.08% on VSS, core_clk insertion 316.4 ps and skew 71.6
ps, clock slew at TT 53.1 ps, DRC, LVS and routing clean. The power target
of release 1.2 (at most 119.495 mW), which releases 1.2 and 1.3 missed, is
met.

Open: the surviving control mutant above (signoff/pending). Not done: a
comparison of the pin positions with release 1.3's LEF, and a measure of
how the 0.16 mW saved against run 034 splits between the hold cells taken
out and the trim.

### Releases 1.0 to 1.2

Release 1.0 is signed off (run 023, commit 205566e), and release 1.1 at
commit d6ef646 (run 026): each whole sign-off run and each run with the
release bars (`--release`) ended in SIGNOFF PASS.

Release 1.2 is signed off at commit 67b6c73 (run 030): one `make signoff`
at 8 threads from a fresh clone of 67b6c73 with an empty build folder,
started first in its session, ended in SIGNOFF PASS (29 passed), the run
with the release bars in SIGNOFF PASS (30 passed), every own check passed
on the routed block, and `make handoff` passed as a whole. Release 1.2 adds
spare cells to the base (specification 11.7): 50 clusters of 15 cells (750
cells, 72.9 um2, 1.2% of the logic cells; 75.1 um2 with their input ties),
five of them among the ctl region's registers, every point of the rows
within 17.5 um of one (limit 20 um), each spare flop a sink of its region's
gated tree. scripts/spare_check.tcl measures them (`make spare-check`, in
the own checks). The flow also sizes the scan enable leaf buffers for
their pins (run 027) and lets repair size the SDFH scan flops (run 028b).
The figures below are from run 030. Against release 1.1:

| Figure, sign-off at SS unless stated | Release 1.1 (run 026) | Release 1.2 (run 030) |
|---|---|---|
| Hold cells | 5,300 | 5,289 |
| Standard-cell area (cell_area_um2) | 9,670.6 um2 | 9,707.3 um2 |
| of it spare cells and their ties | none | 75.1 um2 |
| Standard-cell area without spares | 9,670.6 um2 | 9,632.2 um2 |
| Power, sustained workload | 119.49 mW | 119.67 mW |
| register files / clock / sequential / combinational / leakage | 96.8 / 4.0 / 9.4 / 9.3 / 2.3 mW | 96.8 / 4.2 / 9.5 / 9.1 / 2.3 mW |
| Setup WNS | +28.4 ps | +28.1 ps |
| Hold WNS | +8.4 ps (FF) | +10.3 ps (FF) |
| core_clk insertion / skew | 296.7 / 58.1 ps | 311.7 / 76.2 ps |
| Clock slew at TT | 41.6 ps | 56.5 ps |
| Static IR drop, VDD / VSS | 1.10% / 1.08% | 1.33% / 1.08% |
| What the ECO stage changed | 170 hold cells out, 1 cell resized for 3 slew pins | 190 hold cells out, no repair |

Closed by release 1.2: the standard-cell area target, at most 9,650 um2
without the spares, is met (9,632.2 um2), and the routed block before the
ECO stage (6_final) passes sign-off's timing group with no slew fault
(run 028c, whose routed block is the same as run 030's byte for byte).

Missed by releases 1.2 and 1.3 and met by release 1.4: the power target of
release 1.2, at most release 1.1's 119.49 mW plus the spares' leakage
(0.005 mW). Releases 1.2 and 1.3 read 119.67 and 119.675 mW (runs 030 and
032). The 800 spare cells take 0.049 mW (mostly the spare flops' clock pins
on the region trees) and the 250 scan flops that repair now sizes about 0.1
mW (runs/030, section 4). Development run 033 moved 6,233 scan flops with
slack from LVT to RVT on the routed base (flow/power_recovery.tcl): the
same wires, only the threshold layers change, and sign-off read 118.94 mW,
setup +25.3 ps and hold +15.9 ps on it (a whole sign-off run on it, SIGNOFF
PASS with 30 passed). Revision 1.3's metal-only change on that base missed
setup by 24.0 ps on the CLEAR path of trace 0 (runs/033, section 5), so
neither release 1.2 nor 1.3 was rebuilt with it. The stage is part of
`make signoff` from release 1.4 on, which reads 118.76 mW.

The breakdown of release 1.0's hold cells by cause is runs/024, and the
attempts behind each change are runs/025. The hand-off SDC is written
for each mode and corner and agrees with sign-off within 0.00 ps on port
paths at SS, TT and FF on the run 023, 025, 026 and 030 databases
(doc/integration.rst, section 11).

### Release 1.3

Release 1.3 is signed off at commit f99f68c (run 032). It holds the first
slip in SLIP_CAPTURE and reads ID version 0x02 (specification 8.3 and 13,
interface 3.2, 3.3 and 5); its RTL differs from the base only in
rtl/revision_1_3.sv, the bench passes on each revision's RTL and fails
across them, and the 1.3 mutants are 30 of 30 and 20 of 20. It is a
metal-only change (doc/metal_eco.rst, flow/metal_eco.tcl, `make
metal-eco`) on release 1.2's routed block.

Run 032, from a fresh clone of f99f68c with an empty build folder and an
empty home folder at 8 threads, first in its session, ran the base flow
(`make signoff`: SIGNOFF PASS, 29 passed; its 7_eco.def has release 1.2's
MD5 sum 8d691a7e72d083fd389abb9078ffbf94), the base's release bars
(SIGNOFF PASS, 30 passed) and `make handoff` (passed, release 1.2's LEF),
then `make signoff-1-3` (the base check, the change, the whole 1.3
sign-off run: SIGNOFF PASS, 29 passed), the 1.3 release bars (SIGNOFF PASS, 30 passed) and
`make handoff-1-3` (passed, the same LEF). Every own check passed on both databases. The
change uses 42 spare cells and reroutes 98 nets; sign-off's frozen check
reads 0 changes on the base layers, clock tree, pins, pin order, outline,
ports, V5, M6, V6 and M7, and only the masks of M1 to M5 and V1 to V4
change (scripts/mask_diff.py). Against release 1.2 setup (+28.1 ps) and
hold (+10.3 ps, FF) are the same, power is 119.675 mW (+0.002 mW), and the
worst CLEAR path reads +33.6 ps (run 031, section 5, the same change).
The development of the change is runs/029 and runs/031;
doc/integration.rst, section 12, gives the integration notes.

The design review of the revision and the plan is section 4 of
doc/design_review.rst (E1 to E11).

The base RTL, frozen at commit 15bf009, changed only by the revision
package (commits af3fa38 and 66a9894), and its synthesis is unchanged.

## Targets and measured figures

Targets are the specification's, at SS (0.63 V, 100 C) with 5% OCV unless
stated, and the hold-cell and area targets are those of releases 1.1 and
1.2. Each figure is what the named check read on the routed block after the
ECO stage: release 1.0 from run 023 (commit 205566e), release 1.1 from run
026 (commit d6ef646), release 1.2 from run 030 (commit 67b6c73), and release
1.3 on its metal-only change (8_metal) from run 032 (commit f99f68c), whose
rebuilt 1.2 base gave run 030's figures, release 1.4 after the
threshold stage (7_pwr) from run 035 (commit 174564e), and release 1.5
after the threshold stage from run 036 (commit 027f1cd).

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | Source |
|---|---|---|---|---|---|---|---|---|
| Throughput | 32 symbols per cycle | 32 | 32 | 32 | 32 | 32 | 32 | sign-off bench |
| Latency, constant | at most 136 cycles | 114 in every run | 114 in every run | 114 in every run | 114 in every run | 114 in every run | 114 in every run | sign-off bench |
| Cells (logic, buffers and ties aside) | about 50,000, at most 150,000 | 61,389 | 61,389 | 61,389 | 61,644 (42 spares in use) | 61,996 | 61,702 | sign-off size |
| Hold cells | at most 5,500 | 10,951 | 5,300 | 5,289 | 5,289 | 3,501 | 3,494 | scripts/cell_area.tcl |
| Standard-cell area, spares apart | at most 9,650 um2 | 10,034.7 um2 | 9,670.6 um2, missed | 9,632.2 um2 (9,707.3 with spares) | 9,632.2 um2 (9,707.3 with spares) | 9,469.7 um2 (9,544.8 with spares) | 9,500.2 um2 (9,575.2 with spares) | sign-off placement, scripts/cell_area.tcl |
| Utilization, routed | - | 58.2% | 56.7% | 56.8% | 56.8% | 56.1% | 56.3% | sign-off placement |
| Setup, both modes, SS, TT and FF | met | +6.8 ps (func, SS) | +28.4 ps (func, SS) | +28.1 ps (func, SS) | +28.1 ps (func, SS) | +13.4 ps (func, SS) | +4.4 ps (func, SS) | sign-off slack |
| Hold, both modes, SS, TT and FF | met | +6.5 ps (TT) | +8.4 ps (FF) | +10.3 ps (FF) | +10.3 ps (FF) | +11.3 ps (shift, SS) | +11.5 ps (FF) | sign-off slack |
| core_clk insertion | at most 350 ps | 317.4 ps | 296.7 ps | 311.7 ps | 311.7 ps | 316.4 ps | 319.8 ps | clock_report |
| core_clk skew | at most 80 ps | 68.5 ps | 58.1 ps | 76.2 ps | 76.2 ps | 71.6 ps | 74.0 ps | clock_report |
| Four regional gates at the trunk taps | ctl, phm, vit, sym | as built | as built, doc/trunk_plan.rst | as built, doc/trunk_plan.rst | as built, doc/trunk_plan.rst | as built, doc/trunk_plan.rst | as built, doc/trunk_plan.rst | clock_report |
| Flops behind a regional gate | at least 90% | 99.6% | 99.6% | 99.6% | 99.6% | 99.6% | 99.6% | clock_report |
| Regional gate enables meet setup, SS and FF | met | +185.0 ps (phm, SS) | +158.2 ps (phm, SS) | +175.0 ps (phm, SS) | +175.0 ps (phm, SS) | +179.2 ps (phm, SS) | +142.3 ps (phm, SS) | clock_report |
| SLVT cells | at most 28% | 0.3% | 0.6% | 0.6% | 0.6% | 0.4% | 1.3% | vt_share |
| Static IR drop, VDD and VSS | at most 2% | 1.10% and 1.08% | 1.10% and 1.08% | 1.33% and 1.08% | 1.33% and 1.08% | 1.10% and 1.08% | 1.10% and 1.08% | sign-off ir |
| Slew, Liberty and SDC limits | met | met | met (280 ps of 320 at most) | met (268 ps of 320 at most) | met (268 ps of 320 at most) | met (277 ps of 320 at most) | met (301 ps of 320 at most) | sign-off electrical |
| Clock slew at TT | at most 60 ps | 57.2 ps | 41.6 ps | 56.5 ps | 56.5 ps | 53.1 ps | 51.8 ps | sign-off clocks |
| Port registers from their pin's edge | within 20 um | 6.2 um at most | 7.6 um at most | 7.0 um at most | 7.0 um at most | 6.1 um at most | 7.4 um at most | port_distance |
| Spare cells within reach of every row point | 20 um | - | - | 17.5 um | 17.5 um | 17.6 um | 17.5 um | spare_check |
| Power, sustained workload, SS | must not rise; 1.2: at most 119.49 mW plus spare leakage | 121.1 mW | 119.5 mW | 119.67 mW, missed | 119.675 mW, missed | 118.76 mW, met | 118.89 mW, met | sign-off power |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean | sign-off drc, lvs, routing |

## Sign-off

The project's sign-off is the `signoff` command, which the project needs
installed and does not contain. Only a whole run that ends in SIGNOFF PASS
is signed off. signoff/nenagh_csc_1_3.toml is its configuration for the
laid-out block, signoff/nenagh_csc.toml for the base RTL's function (lock,
design, bench, coverage, mutants),
signoff/nenagh_csc.limits.toml the locked limits of the specification,
signoff/faults.toml one planted fault for each of the project's own checks,
and signoff/pending lists what stays open, with its reason. The own checks
under scripts/ judge what the command does not (clock insertion and skew by
region, gated share, gate enables, SLVT share, port-register distance, trunk
plan and layers, scan shift, scan clocks, four-state reset, floorplan,
spare cells), and
each is seen to fail on a bad input in the faults check.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the register-file models |
| tb/ | self-checking testbench, scan shift and four-state reset benches, regional gate checker and repeated AHB reset bench (extra benches) |
| model/ | bit-exact Python reference model and case generator |
| tests/ | cases written by the model and the planted faults (tests/cases/), bad-input test of the port-distance check |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks by stage, and the scripted ECO |
| scripts/ | the project's own checks, hand-off views, CI set-up |
| signoff/ | sign-off configuration, locked limits, faults, open items |
| doc/ | specification, interface, integration notes, design review table, trunk plan |
| runs/ | table and records of implementation runs, sign-off figures |

## Tools

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), KLayout,
Verilator, Icarus Verilog and Python 3 with NumPy. The ASAP7 platform of
OpenROAD-flow-scripts is used as installed, and none of its files is copied
here. scripts/ci_setup.sh installs the Debian and Python packages among them
when they are missing.

## Use

| Command | What it does |
|---|---|
| `make test` | lock, design and bench checks of the sign-off command (the test command, run by CI) |
| `make ci` | everything that CI runs (.ci/run, after scripts/ci_setup.sh) |
| `make model` | rebuilds tests/cases (base) and tests/cases_1_3 (revision 1.3) from the reference model and runs its self-test |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow, keyed on the content of their inputs |
| `make cts`, `make route`, `make final`, `make gds`, `make eco` | later flow stages and the scripted ECO, keyed the same way |
| `make check-floorplan` | floorplan, pin and scan targets on the placed database |
| `make signoff` | the flow to GDS from revision 1.3's RTL, the ECO and threshold stages, the whole sign-off run of signoff/nenagh_csc_1_3.toml with `--record`, and the own checks |
| `make own-checks` | clock report, SLVT share, trunk check, port distance, scan clocks, scan shift and four-state reset on the routed database |
| `make trunk-plan` | writes doc/trunk_plan.rst from the routed database |
| `make ir-map` | draws doc/images/ir-vdd.png from the last whole sign-off run |
| `make handoff` | hand-off views into build/handoff, each checked (below) |
| `make spare-check` | spare cell content, regions and reach on a database |
| `make power-eco` | the threshold stage on the routed block (pwr results, 7_pwr), the last before sign-off: clock padding buffers to LVT, then leaf buffers on the latest path to SLVT, while the core_clk skew exceeds 77 ps (runs/035 and 036), then scan flops with slack from LVT to RVT (runs/033) |

`make handoff` builds, from the routed database after the threshold stage (7_pwr):

| View | File in build/handoff |
|---|---|
| GDS that sign-off judged | nenagh_csc.gds |
| LEF abstract, M7 supply pins, signal pins on their edges | nenagh_csc.lef |
| Liberty timing models at SS, TT and FF, one corner a session, no driving cell | nenagh_csc_ss.lib, nenagh_csc_tt.lib, nenagh_csc_ff.lib |
| gate-level netlist without and with supply pins | nenagh_csc.v, nenagh_csc_pg.v |
| parasitics of the final database | nenagh_csc.spef |
| stand-alone func and shift constraints, one file a corner | nenagh_csc_func_ss.sdc, _tt, _ff and nenagh_csc_shift_ss.sdc, _tt, _ff |

build/ is a scratch folder. It may be a link to a cache folder, and every
result in it is rebuilt by make from the committed files.
