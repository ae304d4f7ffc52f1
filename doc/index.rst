Schooner-RSU
============

Schooner-RSU is the reduce-scatter unit of the tensor-parallel training accelerator, built in ASAP7 as a top level with four hardened accumulation slices. Its documents are these:

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Specification
     - data layout, units and pipeline, memories, throughput, clocks, resets, crossings, scan, floorplan, clock distribution, power grid and budgets
   * - Interface
     - ports, parameters, ordering, arithmetic, registers, resets and scan as seen at the ports, complete enough to verify from
   * - Integration notes
     - the rules that the neighbouring blocks, the chip and the software must keep
   * - Design review
     - the faults found in the plan, their fixes and the tests that cover them
