.. ============================================================================
.. index.rst
.. Index of the spe documents
.. ============================================================================

=======================================
Sparse projection engine: documentation
=======================================

The documents of the block are listed in the following table.

===================== ==============================================================
Document              Contents
===================== ==============================================================
``spec.rst``          design specification: data flow, units, pipeline, clocking,
                      reset, floorplan, the derivation of sizes and margins, and
                      the saturation flag
``interface.rst``     interface specification: ports, data formats, arithmetic,
                      operation, registers and reset behaviour
``design_review.rst`` review findings of the plan, later cases, and the runs that
                      cover them
``integration.rst``   integration notes: hand-off views, pins, power, clocks, port
                      budgets, resets and scan for the chip top
``release.rst``       release notes of versions 1.1 and 1.0: changes, the 1.1
                      metal-only change, views, sign-off verdict, known limits
                      and how each is rebuilt
===================== ==============================================================
