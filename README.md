# Quilotoa-HMP hint mapper

The hint mapper is a block of a broadcast and cloud transcoder. It takes the
side information of a decoded AVC, HEVC or AV1 stream as 128-bit block records,
maps it onto the 64x64 coding tree of the target picture at any scale from 1:1
to 2:1, and sends the encoder one 256-bit hint record per target CTU with
minimum and maximum depth bounds for each 16x16 region and 8-bit intra, inter
and skip priors. It is one flat hard macro in ASAP7 at 1.06 GHz (943 ps at the
slow corner), with 14 SRAMs in a 4:1 strip.

![placed layout](runs/4_place.png)

The picture is the placed design of commit fbdc7a8 (west zone with the ingest, six upright pairs
of field SRAMs, east zone with the scheduler, lanes, aggregator, walker and
node SRAMs).

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL passes its testbench and mutants,
and the design is placed. The clock tree, routing, GDS and the full sign-off
run have not been built yet, so most sign-off checks have not run. RTL freeze
has not been declared. Open items stand in `signoff/pending`.

| target | limit | measured | where from |
|---|---|---|---|
| sustained rate (workload) | at most 96 cycles a CTU | 87.1 cycles a CTU, 4 lanes | bench `workload`, commit fbdc7a8 |
| hint trace | cycle-exact with the first passing RTL | identical | bench `workload` against `tests/cases/workload/trace.hex` (commit 357c1f7) |
| bench and mutants | every run passes; mutant bars | 12 of 12 runs; mutants passed, one survivor | `make test`, commit fbdc7a8 |
| cells | about 50,000 planned; 150,000 ceiling | 103,987 logic cells | `flow/synth.tcl`, commit 89fc10a (open, see `runs/lane_count.rst`) |
| setup at SS, placed | WNS no worse than -47 ps before the tree | -36.2 ps, TNS -0.35 ns | `make place`, commit fbdc7a8, ideal clocks |
| SLVT share | at most 35% of cells | 12.4% SLVT | placed database, same run |
| starting utilization | 53% | 53% at the floorplan | `scripts/check_floorplan.py` |
| routing overflow | none before detailed routing | 19,950 to 33,013 at the placements so far | `runs/first_placement.rst`, `runs/placement_repair.rst` (open) |
| hold, clock skew and slew, IR drop, DRC, LVS | sign-off limits | not run | not built yet |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3,
and the ASAP7 kit with its fakeram macros under `$FLOW_HOME/platforms/asap7`.

## Test

    make test

runs `signoff run signoff/hint_mapper.toml --only lock,design,bench,mutants`:
the testbench on the RTL against the reference model, with mutants.
`.ci/run` also runs the model's self-test (`python3 model/test_model.py`), the
flow through global placement (`make gpl`), the early sign-off run on the
placed database (`make early`) and the floorplan check (`make check-floorplan`).

## Build

| command | what it does |
|---|---|
| `python3 model/make_cases.py` | writes the test cases and expected hints in `tests/cases/` |
| `python3 scripts/capture_trace.py 357c1f7` | captures the reference hint trace of the first passing RTL |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place` | the flow stages, each redone when its inputs change |
| `make sram-trial` | the pin-access trial on field SRAMs |
| `python3 scripts/scan_shift_sim.py NETLIST` | shifts through every scan chain of a stitched netlist |

Later stages (`cts`, `route`, `finish`, `views`, `signoff`) are not built yet
and stop with a message.
