place-01: detailed placement failed in the fences
=================================================

The first full placement of the real RTL (commit 3e99015) stopped in legalization after repair::

    [INFO DPL-0034] Detailed placement failed on the following 1192 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failed instances were repair and timing-driven buffers in the accumulator banks. The file is a fence
(an exclusive region), so OpenROAD keeps every cell that is not a member out of it. Buffers that
``repair_design`` and the timing-driven global placement created for nets inside the banks were placed inside
the fence but were not members, and legalization could not move 1,192 of them out.

Fixes that went into the next run:

* Buffers that repair adds are joined to the fence that holds them, by instance name or by position, before
  every detailed placement (``join_fences`` in ``flow/place.tcl``).
* Global placement keeps none of the timing-driven buffers (``-keep_resize_below_overflow 0``).
* The lanes get a fence of their own directly west of the file. Without it most lane cells were placed east of
  the file, away from the fetch and window under the macro row.

An intermediate run with these fixes legalized with 259 cells still failing, all near the fence edge. Joining
by position as well as by name cleared them.
