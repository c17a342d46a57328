Metal ECO trial
===============

The trial change adds a 16-bit scratch register at ring address 0x004 to the ring node, and a
copy of the gated register ``acc_write`` on the ungated core clock. It is no release. It gives
the metal-only ECO stage (``make eco-metal``) a change of known size to carry out in the spare
cells of the base layers. The release's RTL and bench stay as they are, and the change comes as
two patches, which ``make eco-src`` applies to a copy.

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``scratch_rtl.patch``
     - ``rtl/rru_ring_node.sv``: the scratch register, its select and the copy
   * - ``scratch_bench.patch``
     - ``tb/``: the scratch case, and 0x005 in place of 0x004 among the ring run's bad addresses

Register
--------

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Contents
   * - 0x004
     - read/write
     - scratch value [15:0], written by a write and read back; [16] is 1 when the access that the
       core performed before this one was a write; [31:17] read 0

A write to 0x004 returns status ok, loads bits 15 to 0 and ignores bits 31 to 16. An access that
is not performed (busy, core reset) leaves the register and the copy as they are. Neither has a
reset, so a core reset keeps both and their value after power-up is undefined. Every other
address answers as in release 1.3, 0x005 to 0x03f with status bad address.

The ring node takes the scratch value into the held answer as release 1.1 takes the frame counts
at 0x003: a select registered in the access cycle (``scratch_select``) is placed in front of the
answer register, which keeps its clock gate and enable. The change adds 18 flops (the select,
the 16 scratch bits and the copy), none with a reset, and no clock gate. The scratch bits and
the copy are held inverted, because the kit's flops have only an inverting output, and that
output then feeds the answer selects directly.

Building the patched copy
-------------------------

Give the copy its own folder with ``ECO_DIR``, and ``ECO_FLOW`` as well, so that the layout
targets of the release 1.1 ECO do not fall on those of the metal ECO stage in
``build/eco_metal/rru``::

    make eco-synth ECO_DIR=build/eco_metal ECO_FLOW=build/eco_metal \
      ECO_PATCHES="eco/scratch_rtl.patch eco/scratch_bench.patch"
    signoff run signoff/rru_eco_metal_bench.toml --only design,bench -j 6 --out build/eco_metal/signoff_bench

The first command writes the copy to ``build/eco_metal/src`` and its netlist to
``build/eco_metal/synth/rru.v``. The bench takes at most twelve runs, so the ring run
(``+test=ring``) carries the scratch case after its own checks, and ``+test=scratch`` runs the
case alone. The case writes all ones, all zeros, a walking one and a walking zero, reads each
value back twice (bit 16 reads 1 after the write and 0 after the first read), checks the copy
after accesses to other addresses and across a core reset, and reads the neighbouring registers
before and after.

To see the case fail, apply the bench patch alone and point the configuration at that copy::

    make eco-src ECO_DIR=build/eco_metal/unpatched ECO_FLOW=build/eco_metal/unpatched \
      ECO_PATCHES=eco/scratch_bench.patch
    signoff run signoff/rru_eco_metal_bench.toml -D src=build/eco_metal/unpatched/src \
      --only design,bench -j 6 --out build/eco_metal/signoff_bench_unpatched

The ring run then fails at the first write to 0x004, which returns status bad address.

Cone list
---------

The stage reads ``build/eco_metal/change/changes.txt`` and ``cones.json``. Write them with
``scripts/eco_cones.py`` and the arguments of the ``changes.txt`` rule in ``flow/eco.mk``, with
``--old build/rru/final/rru.v``, ``--new build/eco_metal/synth/rru.v`` and ``--spare 'spare_*'``.
The release layout holds the spare cells, which the patched synthesis lacks, so ``--spare``
leaves them out of the register comparison and of the nets that the change may reuse.
