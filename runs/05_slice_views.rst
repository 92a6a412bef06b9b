Run 05: slice timing views
==========================

The top reads the slice through its abstract LEF and Liberty views for SS, TT
and FF, each written in a session with one corner loaded, from an SDC without
``set_driving_cell``.

The layout tool's own timing-model writer gave delays that fall as the load
rises (``cpl_flit[6]``: 349.9 ps at 11.52 fF, 273.2 ps at 23.04 fF), before and
after a trial clock tree. The views are therefore written by the open timer;
the LEF still comes from the layout tool.

The open timer's model also gave the bare clock net's delay (about 2,985 ps at
SS, on a placed slice with no tree) as the clock-tree path, which the top then
subtracted from every arc launched in a slice and hid about 3 ns. While the
slice clock is ideal, those arcs are written as zero. Once the slice has a
tree, its insertion delay becomes the budget line of the top's early tap.

Not done: a comparison of the views with flat timing, which needs the routed
slice.
