Run 33: the flow's repeated blocks mended, the layout rebuilt unchanged
========================================================================

Four stage inputs changed after run 32, none meant to change the layout:

* ``flow/scan.tcl``: the scan outputs' muxes and the test-mode muxes of the ten held-low output pads come from one
  procedure (``pad_test_mux``), which keeps the order in which cells and nets are made and connected.
* ``flow/cts.tcl``: the link capture flops' arrivals and the test-mode arrivals come from one procedure
  (``mean_arrivals``).
* ``flow/extract.tcl``: its comment now names both corners' scaling, and the SPEF header's date is fixed, since
  it made every repair after an extraction rerun although the wires had not changed.
* ``scripts/clock_tree_report.tcl``: the tree report follows a branch through delay cells. Before, the branches
  behind the link root gates' delay cells, 3,285 sinks in run 32, stood under an ``unknown`` tree.

``make layout`` in the working checkout, on the pinned eight threads, reran the scan stage, the tree stage, every
extraction and every repair on routed wires. Each database came out byte for byte as before (sha256)::

  3_scan.odb    8f9d3595ac3f89ddf08d13d553597633cb32d1f4460656a508f704fe8b6c8bea
  4_cts.odb     b0e0c58962e6eade88a725fa256d26e7db7b7acf131ac8f969fa59903a038001
  5_8_ends.odb  604ea2d141d8f15ef4b63af5206734e66b6537240bcac86f9f5daf5289997ca8

so the final stage was not rerun, and the final DEF and netlist are run 32's, which the clean-checkout build of
ddbda2b wrote with the same sha256 (``d35e70cd...`` and ``c6eb7b52...``). Run 32's figures therefore stand for this
flow as well. Sign-off was not run again. The tree report now reads::

  Tree       Branch                                                                    Sinks  Minimum     Mean  Maximum     Skew
  core_clk   (all)                                                                      1707    1.751    2.909    4.066    2.315
  link_clk   (all)                                                                      4414    1.835    4.290    5.310    3.475
  spi_sclk   (all)                                                                        96    1.136    1.827    1.984    0.849

A second pass over the same changes mended three more repeated pieces:

* the functional mode's output hold exception, written in the routed-wire repair, the global-route repair and the
  endpoint lists, now stands once in ``flow/corner_views.tcl``
* the scaled extraction, written in ``flow/extract.tcl`` and ``flow/hold_list.tcl``, is one procedure
  (``flow/extract_wires.tcl``)
* the tie cells' output lookup in ``flow/place.tcl`` is one procedure

``make layout`` again reran placement, the global-route repairs, every extraction and every repair on routed
wires. Every database, the final DEF and the netlist again matched the sums above, and placement's
(``f050c3b5...``) and the routed database's did too.
