.. ===========================================================================
.. runs.rst : table of layout runs of dfu
.. ===========================================================================

==================
Sandakan-DFU runs
==================

Each row below is one run of the flow that decided something. Setup slack
is at the slow corner in the func mode and hold slack is the worst of the
corners timed, from the flow's own timing with ideal clocks before the
clock tree and from the sign-off command after routing.
Overflow before global routing is the global placer's final density
overflow. Area is the synthesized area of standard cells and macros. A
record of each run follows the table.

======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================
Run     Commit     Stage        WNS (ps)  TNS (ps)    Hold (ps) Overflow    DRC    Area (um2)  Purpose
======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================
r01     3ace6ed*   placement    +17.0     0           +0.84     0.099 (gp)  n/a    13,006      first placement, MISS_ENTRIES 16
r02     3ace6ed*   placement    -126.7    -23,296     +1.60     0.099 (gp)  n/a    13,638      MISS_ENTRIES 24
r03     7df5c2c    placement    +18.9     0           +0.75     0.099 (gp)  n/a    13,606      launch register select from read_live
r04     a582926*   sign-off     +12.4     0           +3.8      0 (grt)     1      13,855      first whole sign-off of the routed layout
r05     see note   route        +12.7     0           +9.9      0 (grt)     1      13,855      scan_en slews repaired after route
======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================

A star marks a run made on a working tree that held, besides that commit,
unfinished edits: of the texture issue path (dfu_issue) for r01 and r02,
which touch none of the paths named in the records, and of the repair
scripts for r04. Run r05 is the layout of the commit that adds its row,
checked by the sign-off command's slack, clocks, electrical, placement and
routing checks only (build/signoff/backend): every slew and capacitance
limit passed, and the one M4 marker between the abutting staging macros
remains. Instance counts at each MISS_ENTRIES
setting tried are in the record of r01 and r02.
