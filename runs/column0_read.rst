Column 0's read multiplexers
============================

The second pass, run again from synthesis on a new machine at commit
7c60df1, reproduced its earlier figures exactly (global placement -352.9 ps,
detailed placement +9.0 ps, clock tree stage -11.7 ps setup and +21.0 ps
hold). Its global route then did not converge. After 49 of its 50 extra
iterations the router took the clock rules off one net and started a second
round::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net23575
    [INFO GRT-0102] Start extra iteration 1/50

The stage was stopped there, after 62 minutes.

Diagnosis
---------

Trial global routes of the clock tree stage's database, with congestion
allowed and eight extra iterations, gave:

.. list-table::
   :header-rows: 1

   * - Layer adjustments
     - Overflow
     - M4 / M6 overflow
   * - the stage's (M2 0.45, M3 0.30, M4 0.20, M5 0.20, M6 0.15, M7 0.15)
     - 696
     - 219 / 450
   * - 0.25 on every layer
     - 1,084
     - 424 / 613
   * - the stage's, with M4 0.10 and M6 0.05
     - 121
     - 54 / 60

Of the stage's 696, 628 lie between x = 75 and 100 um, over bank 0 of
field column 0 and the pin channel of its pair. The nets there are column
0's read data::

    violation type: Horizontal congestion
        srcs: net:u_field_store.u_column0.gen_bank\[2\].u_sram.rdata\[118\] ...
        comment: capacity:6 usage:7 overflow:1
        bbox = (106.5900, 53.0100) - (107.1600, 53.5800) on Layer -

The 1,024 cells that read column 0's SRAMs (the first level of its read
multiplexer, AND2, AO21 and AOI21) were placed at x = 65 to 77 um, in the
west zone, although their only destination is the read window at
x = 100 to 158 um. Column 1's readers sat at its own pin channels
(x = 152 to 227 um). So all 512 read data nets of column 0 ran west from the
pins at x = 96.7 to 150.2 um across bank 0, where only M6 is free for
horizontal wires, and back east to the window.

Fix
---

The anchor groups of global placement take a new kind of pattern,
``reads:NETS``, for the cells that read the named nets. Column 0's readers
are held in the pin channel of their own SRAM pair (banks 0 and 1 at
x = 98.7 to 102.7 um, banks 2 and 3 at x = 144.2 to 148.2 um), ordered by
the height of the SRAM pin that each reads, during global placement only.

.. list-table::
   :header-rows: 1

   * - Point
     - Commit 7c60df1
     - Commit 7597397
   * - global placement, setup WNS
     - -352.9 ps
     - -223.7 ps
   * - detailed placement, setup WNS
     - +9.0 ps
     - +8.4 ps
   * - congestion trial after detailed placement
     - 26
     - 21

After the clock tree (setup -7.3 ps, hold +26.2 ps with placement
parasitics) the global route again ran past 35 extra iterations. Trials on
that database, eight extra iterations each:

.. list-table::
   :header-rows: 1

   * - Layer adjustments
     - Overflow
     - Where
   * - the stage's
     - 142 (M4 33, M6 96)
     - 137 over column 0 (x = 75 to 150 um), on the nets between its two
       pin channels and on nets from the west zone
   * - M4 0.10 and M6 0.05, the rest as the stage's
     - 12 (M4 2, M7 10)
     -

M4 is blocked over the SRAMs, so over the field M6 is the only horizontal
layer, and its adjustment of 0.15 took a seventh of the little room there.
The stage now uses 0.10 on M4 and 0.05 on M6 (commit 66f2ed8).

With those adjustments the stage's global route had no overflow after seven
extra iterations, and after its slew and setup repair setup was at +10.1 ps and hold at -13.1 ps
with global-route parasitics, 36,471 um2 of cells and no slew or load miss.
At commit 7597397 the same stage had stopped with GRT-0116 after 50 extra
iterations, 103 overflow (M6 54, M4 29).

The trials ran in scratch sessions outside the flow.
