.. ===========================================================================
.. runs.rst : table of layout runs of dfu
.. ===========================================================================

==================
Sandakan-DFU runs
==================

Each row below is one run of the flow that decided something. Slack is at
the slow corner in the func mode, from the flow's own timing with ideal
clocks before the clock tree and with extracted parasitics after routing.
Overflow before global routing is the global placer's final density
overflow. Area is the synthesized area of standard cells and macros. A
record of each run follows the table.

======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================
Run     Commit     Stage        WNS (ps)  TNS (ps)    Hold (ps) Overflow    DRC    Area (um2)  Purpose
======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================
r01     3ace6ed*   placement    +17.0     0           +0.84     0.099 (gp)  n/a    13,006      first placement, MISS_ENTRIES 16
r02     3ace6ed*   placement    -126.7    -23,296     +1.60     0.099 (gp)  n/a    13,638      MISS_ENTRIES 24
r03     7df5c2c    placement    +18.9     0           +0.75     0.099 (gp)  n/a    13,606      launch register select from read_live
======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================

A star marks a run made on a working tree that held, besides that commit,
unfinished edits of the texture issue path (dfu_issue), which touch none of
the paths named in the records. Instance counts at each MISS_ENTRIES
setting tried are in the record of r01 and r02.
