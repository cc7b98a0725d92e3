# Quilotoa-HMP hint mapper

The hint mapper is a block of a broadcast and cloud transcoder. It takes the
side information of a decoded AVC, HEVC or AV1 stream as 128-bit block records,
maps it onto the 64x64 coding tree of the target picture at any scale from 1:1
to 2:1, and sends the encoder one 256-bit hint record per target CTU with
minimum and maximum depth bounds for each 16x16 region and 8-bit intra, inter
and skip priors. It is one flat hard macro in ASAP7 at 1.06 GHz (943 ps at the
slow corner), with 14 SRAMs in a 4:1 strip.

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. See the table below and `signoff/pending`.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3, and the ASAP7 kit with its fakeram macros under
`$FLOW_HOME/platforms/asap7`.

## Test

    make test

runs `signoff run signoff/hint_mapper.toml --only lock,design,bench,mutants`,
the testbench on the RTL against the reference model, with mutants.
`.ci/run` also runs the model's self-test, the flow through global placement,
the early sign-off run on the placed database and the floorplan check.
