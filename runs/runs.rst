..
   ============================================================================
   runs.rst    Table of the layout runs of rsm
   ============================================================================

=======
Runs
=======

Each run that decided something has a record beside this table. Slack figures
are at the slow corner (SS, 0.63 V, 100 C) in the func mode unless a record says
otherwise.

====  ==========  =========================  =========  ==========  ========  =========  =========  ============
Run   Commit      Stage reached              WNS (ps)   TNS (ns)    Hold      Overflow   DRC        Area (um2)
====  ==========  =========================  =========  ==========  ========  =========  =========  ============
01    f135c7f     synthesis                  n/a        n/a         n/a       n/a        n/a        30,035
02    d0a9ab0     placement (ideal clocks)   -34.3      -0.60       +11.3     n/a        n/a        33,255
03    170af96     placement (ideal clocks)   +4.7       0           n/a       n/a        n/a        32,965
====  ==========  =========================  =========  ==========  ========  =========  =========  ============
