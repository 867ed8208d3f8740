..
   ============================================================================
   28-main-base.rst    Layout of main's RTL with the entry gates opened from registers
   ============================================================================

==================================================
Run 28: main's RTL of cdad2a4
==================================================

Run 28 lays out the RTL of commit ``cdad2a4`` from synthesis, at eight
threads, with the flow of ``f82a091``. The RTL differs from run 27's
(``fe6843b``) only in the line buffer's entry and slot gates, which open for
the entry at the tail on ``buffer_room && (in_valid || mode == MODE_PAD)``,
from registers, instead of on the store that the header checks decide
(``runs/27-main-base.rst``, section 4).

1. Synthesis and placement
==========================

Synthesis gave 31,414.7 um2 of standard cells for the module ``rsm`` (run
27: 31,404.0 um2). ``scripts/check_layout.tcl`` on the placed database
passed with one open item, the starting utilisation of 53.97% of the 59,421
um2 core against 53% within 0.5.
