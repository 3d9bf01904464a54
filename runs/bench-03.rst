bench-03: the testbench at CHANNELS_PER_BANK = 10
=================================================

The RTL and the reference model were run at CHANNELS_PER_BANK = 10 to check the 640-cycle figure above the
planned value, at commit 34e7ff6. A copy of the tree had the parameter set to 10 in
``model/olbia_spe_model.py`` and in the default of ``rtl/olbia_spe.sv``, ``tests/gen_cases.py`` wrote the cases
again, and the testbench was built with Verilator 5.046 as signoff's bench builds it (``--binary --timing``,
the SRAM models of ``tb/models``)::

    loaded workload: 1 cases, 1 layers, 8272 DMA words, 1424 activation words, 1280 beats
    FIGURE tile_cycles 632
    BENCH PASS

=========  ==========================  ==================================
Run        C = 8 (sign-off bench)      C = 10
=========  ==========================  ==================================
workload   612 cycles, pass            632 cycles, pass
groups     pass                        pass
slices     pass                        pass
window     pass                        pass
east       pass                        pass
=========  ==========================  ==================================

The case generator stops in the ``errors`` run at C = 10 (``ModelError: 1 weight tiles are left over after the
layer``), because its cases are built with group widths of 8 and 32 channels. So errors, order, ring, resets,
requant and random were not run at 10, and nothing was run at 6 or 12. The figure at 10 is from the RTL only;
no netlist was built at that size.
