================
Paikauhale-VPU
================

Paikauhale-VPU is a pool of FP32 vector FMA lanes used in common by the eight RISC-V
cores of a cluster. It executes an RVV 1.0 subset on a register file held in banked
SRAM across four identical slices, and it is built for ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
