# Quilotoa-HMP hint mapper

The hint mapper is a block of a broadcast and cloud transcoder. It takes the
side information of a decoded AVC, HEVC or AV1 stream as 128-bit block records,
maps it onto the 64x64 coding tree of the target picture at any scale from 1:1
to 2:1, and sends the encoder one 256-bit hint record per target CTU with
minimum and maximum depth bounds for each 16x16 region and 8-bit intra, inter
and skip priors. It is one flat hard macro in ASAP7 at 1.06 GHz (943 ps at the
slow corner), with 14 SRAMs in a 4:1 strip.

![routed layout](runs/6_final.png)

The picture is the routed and filled layout of the second pass (commit
66f2ed8, without the routed ECO): the west zone with the ingest, the twelve field SRAMs (grey) in six pairs on the
south edge with the bank control in the band above them, and the east zone
with the scheduler, lanes, aggregator, walker and the two node SRAMs. Cells
are coloured by threshold voltage (blue RVT, orange LVT, red SLVT); green
shows M7, the supply straps and the SRAM pin escapes.

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The last complete sign-off run is that of
the first full pass (run record `runs/first_full_pass.rst`, RTL and flow of
commits 4bb342b to e10f866): SIGNOFF FAIL, with 20 checks passing and rtl,
power, ir, parasitics, slack, clocks, electrical and record failing. The
misses stand in `signoff/pending` with their figures and causes.

Since that run, each failing class has a fix in the flow, tried on the first
pass's databases or on the placement and clock tree of the second pass:

- rtl: synthesis keeps every register as the RTL names it; the comparison
  then proves all 17,423 registers and 299 outputs on the floorplan netlist
  (`runs/rtl_compare.rst`).
- parasitics, power and ir: the floorplan stage renames the flops that
  carry port names.
- clocks: leaves of 20 sinks within 30 um, and delay buffers that bring
  every clock-gate and leaf branch to the late branches' mean
  (`runs/clock_balance.rst`).
- hold: scan chains restitched leaf by leaf after the tree, hold repair that
  leaves out `scan_en`'s own paths, and the routed ECO stage
  (`runs/routed_eco.rst`).
- setup and routability: the SRAM clock lead set per SRAM from its read and
  input slack, and the aggregator's threshold slots and the field store's
  read windows held in place during global placement
  (`runs/threshold_slots.rst`), and field column 0's read multiplexers
  held in their pin channels (`runs/column0_read.rst`).
- removal in shift mode: a shift-mode hold and removal repair after the
  tree.
- record: `make signoff` runs `signoff run --record`.

The second full pass (a clean checkout beside the project's checkout) was
rebuilt from synthesis on a new machine. Through the clock tree it repeated
its earlier figures exactly, and its global route did not converge: the 512
read data nets of field column 0 crossed bank 0 on M6 to read multiplexers
in the west zone (`runs/column0_read.rst`). With those multiplexers held in
their SRAM pairs' pin channels during global placement (commit 7597397) and
lower global-route adjustments on M4 and M6 (commit 66f2ed8), the pass gives:

| stage | setup WNS | hold WNS | overflow | cell area |
|---|---|---|---|---|
| global placement | -223.7 ps | | | |
| detailed placement | +8.4 ps | | 21 in the congestion trial | 34,278 um2 |
| clock tree, repair and shift repair | -7.3 ps | +26.2 ps (30 ps margin) | | 36,276 um2 |
| global route and repair | +10.1 ps | -13.1 ps | 0 | 36,471 um2 (59%) |
| detailed route, extracted | -45.6 ps (68 endpoints) | -18.2 ps (78 endpoints) | no violation after 8 iterations | 36,471 um2 |
| routed ECO, before its route (new nets estimated) | +0.2 ps | +5.1 ps | 108 cells added, 79 resized | |

Placement is timed at SS alone and the later stages at SS and FF, each
figure being the worst of the corners timed, with placement or global-route
parasitics, and the detailed route's row with extracted parasitics. The
detailed route took 6,225 s on 8 threads and peaked at 45.7 GB. The ECO's
incremental route, fill, extraction and sign-off of this pass had not
finished at this commit. `runs/runs.csv` has a row for
each stage reached.

The RTL is frozen at commit 4bb342b (see the plan's RTL freeze section). An
RTL change now needs a reason from a report, a review or a failing test.

The B stepping (one 4-bit near-threshold margin in `THRESH1[31:28]`, ID
"HMPB") is a patch in `eco/`. Its bench, coverage and mutants pass on the
patched copy (`make test-b`, `runs/b_stepping.rst`). Its layout ECO
(`make eco-b`) copies the changed cones into the A database but has not yet
routed clean, so the B stepping has no layout, views or sign-off yet.
Release 1.0 is not declared.

The table below gives the first full pass's sign-off figures unless a row
names another run.

| target | limit | measured | where from |
|---|---|---|---|
| sustained rate (workload) | at most 96 cycles a CTU | 87.1 cycles a CTU, 4 lanes | bench `workload`, first full pass; the same on the B stepping (`make test-b`) |
| hint trace | cycle-exact with the first passing RTL | identical, on the RTL and on the final netlist | bench `workload` against `tests/cases/workload/trace.hex` (commit 357c1f7), sign-off `bench` and `gatesim` |
| bench, coverage, mutants | every run; 90% of lines and branches; mutant bars | 12 of 12 runs; 99.8% lines, 99.6% branches; 29 of 30 and 20 of 20 | first full pass |
| gate-level bench | every run from random and all-ones starts | 24 of 24 items pass | sign-off `gatesim`, first full pass |
| cells | about 104,000 planned at four lanes; 150,000 ceiling | 110,456 synthesized (109,450 in the first pass) | sign-off `size` passed the ceiling in the first pass; the first estimate of 50,000 was corrected to the four-lane count (`runs/lane_count.rst`) |
| die area | at most 62,500 um2 | 62,348 um2 (499.8 x 124.7 um) | first full pass's outline |
| RTL comparison | every register and output proved | 17,423 of 17,423 registers, 299 of 299 outputs | `signoff run --only rtl` on the second pass's synthesis through the floorplan stage (`runs/rtl_compare.rst`) |
| setup at SS | no negative slack | -85.7 ps, 154 endpoints | sign-off `slack`, func, SS (open) |
| hold | no negative slack | -15.6 ps at SS, -40.2 ps at TT, -57.2 ps at FF | sign-off `slack`, func (open) |
| removal in shift | no negative slack | -81.7 ps on `s_axi_aresetn` | sign-off `slack`, shift, SS (open) |
| clock slew and port skew | 60 ps at TT; within 47.2 ps of the mean | 191.6 ps (99 pins); 78.0 ps (3 port registers) | sign-off `clocks` (open) |
| slew | 320 ps | 163 pins over at SS, worst 417.4 ps | sign-off `electrical` (open) |
| routing | no marker, no open or short | pass: 1,237,942 um of wire, no marker, open or short | sign-off `routing` |
| DRC and LVS | the kit's decks | pass | sign-off `drc`, `lvs` |
| static IR drop | 2% per rail with 4 mW an SRAM | not measured (parasitics not read) | sign-off `ir` (open) |
| starting utilization | 53% | 53.4% | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | 11.5% of 151,506 cells | `make vt-share` on the final database |
| final utilization | | 60% (37,031 um2 of cells) | `6_final` of the first full pass |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; LEF pins, supplies, Liberty corners and GDS outline checked | `make views` on the first pass's final database |
| scan chains | every chain shifts whole | 16 chains, 17,147 flops | `make scan-shift` on the final netlist |
| four-state reset | no unknown control output after reset | none on the final netlist; fails on a netlist with `hint_valid`'s data input cut | `make four-state`, `make four-state-bad` |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3, and the ASAP7 kit with its fakeram macros under
`$FLOW_HOME/platforms/asap7`.

## Test

    make test

runs `signoff run signoff/hint_mapper.toml --only lock,design,bench,mutants,coverage`:
the testbench on the RTL against the reference model, with mutants and line
and branch coverage. `.ci/run` also runs the model's self-test
(`python3 model/test_model.py`), the same checks on the B stepping's patched
copy (`make test-b`), the flow through global placement (`make gpl`), the
early sign-off run on the placed database (`make early`) and the floorplan
check (`make check-floorplan`).

## Build

| command | what it does |
|---|---|
| `python3 model/make_cases.py` | writes the test cases and expected hints in `tests/cases/` |
| `python3 scripts/capture_trace.py 357c1f7` | captures the reference hint trace of the first passing RTL |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place` | synthesis to detailed placement, each stage redone when its inputs change |
| `make cts`, `grt`, `route`, `eco`, `final` | clock trees, global and detailed routing, the routed timing ECO, fill and extraction |
| `make gds`, `picture` | the GDS stream and a picture of the routed layout |
| `make views` | hand-off views: GDS, LEF, Liberty (ss, tt, ff, a session each), netlists, SPEF, SDC |
| `make signoff` | everything above from the checkout, `signoff run --record`, the project's checks, and the same for the B stepping |
| `make b-tree`, `test-b` | the B stepping's patched copy in `build/b`, and its bench, coverage and mutants |
| `make eco-b`, `eco-b-gds`, `views-b`, `signoff-b` | the B stepping's layout ECO on the A database, its GDS and picture, views, and sign-off |
| `make scan-shift`, `four-state`, `four-state-bad`, `vt-share`, `clock-skew`, `check-floorplan` | the project's own checks, on the final layout and netlist |
| `make sram-trial` | the pin-access trial on field SRAMs |

The SDC sets no clock-path transition limit, so the project has no clock slew
script; the sign-off `clocks` check holds clock pins to its own slew limit.
