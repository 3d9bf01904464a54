synth-01: first synthesis and the sizing parameter
==================================================

``make synth`` at commit 3e99015 with CHANNELS_PER_BANK = 8, LVT cells, delay-driven ABC at 937.5 ps and no
full-adder map::

    cells 79484
    flops 7860

The plan estimated about 38,000 synthesized cells and 6,200 flops. By unit, the four accumulator banks take
about 9,300 cells each and the four lanes about 4,600 each. An area-oriented mapping of the accumulation core
alone gave 32,791 cells against 55,800 with this recipe, so the delay-driven mapping roughly doubles the
arithmetic. Keeping the lanes as modules (for their fence) costs about 7,000 cells.

CHANNELS_PER_BANK must stay within 8 to 10 for the 640-cycle figure, and every step up adds a row to each bank.
The count is already above the 50,000 placed cells planned, so the parameter stays at 8, the lowest legal value.
The design is off the planned cell count and nothing is padded or cut. The count is within the specification's
limit of 1.5 times 100,000 synthesized cells.
