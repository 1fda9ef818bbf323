Slice clock tree with each memory clock pin at the leaf level (r39)
===================================================================

Run r39 rebuilt the slice's clock tree on run r38's placement (frozen RTL,
commit d0aea77) and took it through the tree, its repair, hold repair and
global routing with its repair, at 4 threads (``make slice-cts NUM_CORES=4``
and the stage ``groute``, flow of commit afd1258). The floorplan, pins,
placement and scan stitching are r38's own, so every difference below comes
from the tree. Two trees were built. The first was stopped after hold repair
because its setup was worse than r38's, and the second, committed in
``flow/slice/cts.tcl``, was taken to global routing.

Cause
-----

r38's tree was rebuilt with r38's flow on the same placement and its
arrivals read at every register and memory clock pin (late, rising edge,
placement parasitics, one corner a session). The memories are not clocked
ahead of the registers as a group. They lie on both sides of the registers'
mean, from -40.5 to +27.9 ps at SS, for two reasons:

- No row reaches the pin edge of a state bank. The banks stand between
  75.60 and 109.20 um with their clock pins at 107.3 um, and the rows end at
  74.52 um, so each memory buffer is placed 33 um below its pins. In r38 one
  buffer drove both 25 fF pins of a register file over that distance, 48.1 ps
  of wire and 126 ps of slew after ``clkbuf_memory_15`` at bank 3's ``rclk``.
- Each buffer is fed from the net one level above the leaves over 17 to 57
  um, and those branches load the upper nets and delay the registers below
  them (up to 363.2 ps against 350.3 ps without them).

The 60 ps in r38's worst path compares the memory's early arrival with the
launching register's late one, so it includes the OCV derates.

Fix
---

Every memory clock pin now has a buffer of its own, fed from the input net
of the nearest leaf buffer. The first tree chose each pin's level (the leaf
level or one above it) as the one whose measured arrival lay nearest the
registers' mean. Its memory pins came within -24.2 and +18.3 ps of the mean,
but 36 of the 38 pins took the upper level. The 38 branches raised the loads
of ``clkbuf_3_7_0_core_clk_regs`` from 6 to 10, its registers were clocked
later (``u_search.u_queue.head[0]`` from 348.8 to 354.1 ps), and setup after
the tree's repair fell to -50.8 ps (TNS -20,888 ps).

The second tree keeps every memory buffer at the leaf level and chooses its
size (``BUFx12f``, ``BUFx16f`` or ``BUFx24``) from measured arrivals. A
larger buffer loads the branch more and arrived later, so only the leaf
memory took ``BUFx24``. The registers spread less because the upper nets
carry no branches, and the memory pins arrive 14 to 49 ps after the
registers' mean (the leaf memory 7.6 ps before it). The buffers still stand
under the nearest strap that feeds their row.

Results
-------

Arrivals are late rising-edge arrivals at every register and memory clock
pin, read on the stage's database one corner a session, on placement
parasitics after the tree and on global-route parasitics after global
routing. r38's own global-route database was not kept in this build folder,
so r38's tree is compared on placement parasitics only. Its stage figures
are those of run r38.

.. list-table::
   :header-rows: 1

   * - Figure
     - r38
     - r39, first tree
     - r39, second tree
   * - registers' spread after the tree, SS / FF (ps)
     - 60.3 / 56.4
     - 64.2 / 64.8
     - 47.4 / 50.3
   * - memory pins from the registers' mean after the tree, SS (ps)
     - -40.5 to +27.9
     - -24.1 to +18.3
     - -7.6 to +49.1
   * - all sinks' spread after the tree, SS / FF (ps)
     - 68.4 / 78.3
     - 64.2 / 73.0
     - 78.3 / 79.3
   * - setup after the tree's repair, WNS / TNS at SS (ps)
     - -32.9 / -8,068
     - -50.8 / -20,888
     - -22.8 / -1,262
   * - hold repair of the tree stage: endpoints, buffers
     - 447, 945
     - 438, 979
     - 511, 941
   * - global route, before its repair: WNS / TNS at SS (ps)
     - -119.3 / -69,012
     - not run
     - -102.9 / -44,201
   * - global route, after its repair: WNS / TNS at SS (ps)
     - -81.4 / -61,643
     - not run
     - -52.2 / -27,215
   * - hold at FF after global route (ps)
     - +17.3
     - not run
     - +18.8
   * - hold repair of the global-route stage: endpoints, buffers
     - 1,405, 1,594
     - not run
     - 1,503, 980
   * - global-route stage time at 4 threads (s)
     - 5,576
     - not run
     - 3,837
   * - utilization (cells with taps)
     - 54.4% (7,832 um2, final database)
     - not run
     - 54.33% (7,808 um2, global route)

The second tree gains 29 ps of WNS and 34 ns of TNS at global route and
needs 614 fewer hold buffers there. It does not bring the memories to the
registers. On global-route parasitics the registers spread over 69.2 ps at
SS and 73.3 ps at FF, and the memory pins arrive up to 74.4 ps (SS) and
70.2 ps (FF) after their mean, so all sinks spread over 113.0 and 112.5 ps.
The latest pins are ``u_state_banks.g_bank[2].u_ram.u_ram/wclk`` (424.9 ps)
and ``g_bank[15]``'s ``rclk`` (423.2 ps), against 381.1 ps for the latest
register. The slice therefore still misses the 60 ps that it should leave
the top. What remains is the 33 um from each bank's buffer to its pins and
the branch of up to 57 um that feeds the buffer.

Utilization fell by 24 um2 only, since the setup repair of the tree stage
resized more cells, and ``make check-layout-slice`` still fails::

   FAIL utilization 54.3% (cells with taps 7808 um2, macros 7537 um2, core 28247 um2), outside 48.0 to 54.0
   FAIL utilization 54.33% (cells with taps 7808 um2, macros 7537 um2, core 28247 um2; cells over the free core 41.3%), target 52.0% within 2.0

The first line is ``scripts/check_floorplan.tcl`` and the second
``scripts/check_layout.tcl``, run on its own. A further 92 um2 must go for
54.0%.

The tree stage's report (``cts_memory_clocks.rpt``)::

   registers: 4768 clock pins from 302.9 to 350.3 ps, mean 332.1 ps (SS, late, placement parasitics)
   u_search.u_leaf.u_ram/rclk                         clkbuf_memory_6    BUFx24_ASAP7_75t_L    324.9 ps    -7.3 ps
   u_state_banks.g_bank\[3\].u_ram.u_ram/rclk         clkbuf_memory_26   BUFx12f_ASAP7_75t_L   364.4 ps   +32.3 ps
   u_param_tables.g_ram\[1\].u_ram.u_ram/clk          clkbuf_memory_2    BUFx12f_ASAP7_75t_L   381.2 ps   +49.1 ps
   all sinks: from 302.9 to 381.2 ps, spread 78.3 ps

Global route, ``groute_timing.rpt``::

   slow max worst slack -52.2
   fast min worst slack 18.8
   tns max -27214.66

The worst path after global routing starts, as in r38, at
``u_search.u_queue.head[0]`` and ends at the read address of state bank 4
(bank 3 in r38).

Hold endpoints
--------------

The endpoints that fail hold at FF by less than 10 ps margin before the
tree stage's repair were sorted by launch and capture:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - r38's tree
     - second tree
   * - register to scan input (shift)
     - 150
     - 159
   * - input port to register
     - 113
     - 103
   * - register to memory input
     - 127
     - 221
   * - register to register data
     - 55
     - 36

Shift paths and input ports (whose minimum input delay is zero against the
registers' mean arrival) make up half or more of the tree stage's hold
endpoints with either tree. The later memory clocks add write-data endpoints (154 of the
221 are the parameter tables' ``wd_in`` from ``u_config``), but each needs
less delay after global routing, where the stage's worst hold slack before
repair was -23.4 ps against r38's -40.7 ps. The margins were left as they
are.

Not run
-------

Detailed routing, the ECO stage, the final database, sign-off and the
slice's views were not run, nor the top or the clock check across the
levels. The arrivals are on placement and global-route parasitics, not on
extracted wires, and are not comparable with the 127.4 ps (SS) and 136.0 ps
(FF) that sign-off parasitics gave run r31's slice. The first tree's
databases were not taken past hold repair.

The tree of commit afd1258 stays on the side branch ``s11-sclk`` and is not
in the main flow, whose slice is still that of run r38, signed off and under
the top. It closes neither the utilization (54.33% against 54.0%) nor the
spread across the levels, so it waits for the next slice rebuild.
