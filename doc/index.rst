Ingress source-address validator
================================

The validator drops ingress packets whose source address lies outside the prefixes provisioned on their interface, at one lookup per 1.25 GHz cycle.

* `Specification <specification.rst>`_: levels, pipeline, updates, clocks and resets, floorplan, clock tree, power grid and port budgets
* `Interface <interface.rst>`_: ports, registers, ring words, verdict, ordering and resets
* `Integration notes <integration.rst>`_: views, outline, clock, reset, scan, sensor and power for the chip
* `Design review <design_review.rst>`_: faults found in the plan, their fixes and the tests that cover them
