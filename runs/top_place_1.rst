Top placement, first full-size run
==================================

Run ``top_place_1``: ``make top-place`` at the content of the commit that adds ``flow/top``, with 4 threads. The
top was synthesized with the tile's Liberty view (taken from the globally placed tile, one corner a session) and
its abstract LEF, floorplanned at 4:1 with the two tile rows and the band, and globally placed in 32 minutes. The
tool's report lines of this run were not kept, so the figures below are the only record, and the run is repeated
once the scan order below is changed.

Size
----

Synthesis gave 24,445 instances, of which 24 are macros (16 tiles, 6 cache SRAMs, 2 register files), so 24,421
cells of the top's own logic against the plan's 13,000. The seven lanes of candidate words into the sixteen load
multiplexers, the capture registers of the cache words and the merge pipeline are most of it. Nothing was cut or
padded.

Timing
------

With placement parasitics at SS, ideal clocks:

======================================  ===========
Group                                   Worst slack
======================================  ===========
``scan_out[34]`` (shift path)           -473.6 ps
lane to ``u_tile14/load_data``          about -61 ps
fabric clock (``hclk``)                 +834 ps
hold                                    -5 ps
======================================  ===========

The worst path is a scan path. The stitch order ends one core chain at the load multiplexer of tile 15 in the
east, while its port pair lies on the south edge near the west end, so the last hop crosses most of the die. The
chain order has to end each chain near its own port. The functional paths that miss are the lane buses into the
east tiles' load registers and the load multiplexers' select registers, which drive 384 bits across the band.

``signoff run --early`` on the synthesized netlist passed (sdc 21 of 21, constrained, exceptions), and the channel
check read 10.008 um between tiles in both rows.

Not run: clock tree, routing, the fast corner.
