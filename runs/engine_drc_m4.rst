Engine: the M4.S.2 markers
==========================

The first whole sign-off of the engine (E12's GDS) found 100 markers of
``M4.S.2`` (horizontal tip-to-tip spacing of M4, 40 nm) from about (56, 32) um,
at the pin edge of the third bank's upright macro. The register file's LEF
puts its signal pins (x from 0 to 24 nm) and its M4 supply strips (from
48 nm) on the same rows, 24 nm apart; the GDS of that run carried the macros'
LEF geometry, since the stream read every placed cell with it.

Since commit 5216cef the stream reads placed cells as empty and fills them
from the kit's layouts, so the register files, which have no layout, stay
empty. We clipped E14's GDS (same floorplan) to x 50 to 66 um, y 0 to 40 um
and ran the kit's deck on the clip: no ``M4.S.2`` marker. The deck's other
markers on such a clip come from cutting cells at its edges and were not
judged. The whole engine has not been run through the deck again.
