Run 01: synthesis stopped at the memory limit
=============================================

The first synthesis of the full RTL stopped in the flow's memory report:

.. code-block:: text

   - Largest single memory instance: 8192 bits (module musselshell)
   - SYNTH_MEMORY_MAX_BITS: 4096
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The arrays are the TDM frame buffers, which the architecture keeps in flip-flops. The limit guards against RAMs that
should have been macros, and none of these should be. ``SYNTH_MEMORY_MAX_BITS`` was raised to 16,384 in
``flow/config.mk``, and the next synthesis completed with 123,480 cells, 64,562 of them buffers that the floorplan stage
removes.

============================== =========== ===========
figure                         before      after
============================== =========== ===========
stage reached                  synthesis   synthesis
memory limit (bits)            4,096       16,384
synthesized cells              none        123,480
============================== =========== ===========
