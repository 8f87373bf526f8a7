Musselshell-EC interface
========================

The die has 48 pads, twelve on each side: six signal pads in the middle of the side, with two VDD, two VSS, one VDDIO and
one VSSIO pad around them. Signal levels are those of the kit's 3.3 V I/O cells.

Pads and ports
--------------

============== ====== ========= ============================== ===================================================
port           side   direction pad cell                       function
============== ====== ========= ============================== ===================================================
``tdm_clk``    west   in        sg13g2_IOPadIn                 TDM bit clock, 8.192 MHz
``tdm_fs``     west   in        sg13g2_IOPadIn                 frame pulse
``tdm_rin``    west   in        sg13g2_IOPadIn                 Rin stream
``tdm_sin``    west   in        sg13g2_IOPadIn                 Sin stream
``tdm_sout``   west   out       sg13g2_IOPadTriOut16mA         Sout stream, driven only in mapped slots
``tdm_rout``   west   out       sg13g2_IOPadTriOut16mA         Rout stream, driven only in mapped slots
``spi_sclk``   north  in        sg13g2_IOPadIn                 SPI clock, up to 20 MHz
``spi_cs_n``   north  in        sg13g2_IOPadIn                 SPI chip select, active low
``spi_mosi``   north  in        sg13g2_IOPadIn                 SPI data in
``spi_miso``   north  out       sg13g2_IOPadTriOut16mA         SPI data out, driven only while ``spi_cs_n`` is low
``irq``        north  out       sg13g2_IOPadOut16mA            interrupt, active high
``bist_fail``  north  out       sg13g2_IOPadOut16mA            high after a BIST run that found a fault
``clk``        south  in        sg13g2_IOPadIn                 core clock, 104 MHz
``rst_n``      south  in        sg13g2_IOPadIn                 reset, active low, asynchronous
``test_mode``  south  in        sg13g2_IOPadIn                 test mode, 0 in operation
``scan_en``    south  in        sg13g2_IOPadIn                 scan shift enable
``scan_in[0]`` south  in        sg13g2_IOPadIn                 scan chain 0 input
``scan_in[1]`` south  in        sg13g2_IOPadIn                 scan chain 1 input
``scan_in[2]`` east   in        sg13g2_IOPadIn                 scan chain 2 input
``scan_in[3]`` east   in        sg13g2_IOPadIn                 scan chain 3 input
``scan_out``   east   out       sg13g2_IOPadOut16mA            scan chain outputs, 0 to 3
============== ====== ========= ============================== ===================================================

TDM streams
-----------

The streams carry 128 slots of 8 bits in each 125 us frame (1,024 bit periods of ``tdm_clk``). Inputs are sampled on the
rising edge of ``tdm_clk``. A ``tdm_fs`` sampled high marks the edge at which bit 7 (the first, most significant bit) of
slot 0 is sampled. Outputs change after the rising edge, so the bit sampled at edge ``b`` is driven from edge ``b - 1``.
Slot ``s`` occupies bit periods ``8s`` to ``8s + 7``.

``SLOT_MAP[c]`` assigns channel ``c`` to a slot. Rin and Sin codes of mapped channels are received from the slot, and
Sout and Rout are driven in the same slot of their streams. In every other slot ``tdm_sout`` and ``tdm_rout`` are in high
impedance, so several devices can share a highway. The output enable follows the same timing as the data.

Codes received in frame ``f`` (from frame pulse ``f`` to frame pulse ``f+1``) are handed to the core at frame pulse
``f+1`` and processed in that frame, and their Sout and Rout codes are transmitted in frame ``f+2``. The pulse must recur
every 1,024 bit periods. After a reset the frame that begins at the first pulse is not driven, and until the first
processed frame is sent the mapped slots carry the silence code of the channel's law.

SPI
---

The slave uses SPI mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes on the
falling edge, most significant bit first. Each transfer is framed by ``spi_cs_n`` low and carries one register access.
The first byte is ``{read, address[6:0]}``.

* Write: the address byte, then the data's high and low bytes. The write takes effect within eight core cycles of the
  24th rising edge of ``spi_sclk``. A transfer cut short by ``spi_cs_n`` before that edge writes nothing.
* Read: the address byte, a dummy byte, then the data's high and low bytes on ``spi_miso``. The register is sampled after
  the address byte, so the dummy byte gives the core 400 ns at 20 MHz. A read of an address that a write just before
  changed returns the new value.

The register is read in the core after the eighth rising edge of a read and written after the 24th of a write. Outside
the data bytes of a read, ``spi_miso`` is driven low while ``spi_cs_n`` is low. ``spi_cs_n`` high clears the slave's bit
counter and shift register at once, except in test mode. ``spi_miso`` is in
high impedance while ``spi_cs_n`` is high. Between transfers ``spi_cs_n`` stays high for at least 100 ns.

Registers
---------

Registers are 16 bits wide. Reads of addresses not listed return 0, and writes to them or to read-only registers have no
effect.

========= ================ ====== ========= ==========================================================================
address   name             access reset     fields
========= ================ ====== ========= ==========================================================================
0x00      ``ID``           RO     0xEC32    device identifier
0x01      ``CONTROL``      RW     0x0000    bit 0 TDM port reset, bit 1 core datapath reset, bit 4 interrupt enable
                                            for BIST done, bit 5 interrupt enable for frame overrun
0x02      ``BIST_START``   WO     0         writing bit 0 as 1 requests a BIST run. A request written while ``CONTROL``
                                            bit 1 is set is dropped. Reads 0.
0x03      ``STATUS``       RO     0         bit 0 BIST busy, bit 1 BIST done (cleared by a ``BIST_START`` write with
                                            bit 0 set), bit 2 BIST fail, bit 3 frame overrun (the flag of
                                            ``IRQ_STATUS`` bit 1), bit 4 BIST request pending
0x04      ``IRQ_STATUS``   RW1C   0         bit 0 BIST done, bit 1 frame overrun; ``irq`` is high while an enabled
                                            bit is set
0x05      ``FRAME_CYCLES`` RO     0         core cycles of the last processed frame, saturating, cleared by the core
                                            datapath reset
0x06      ``BIST_MAP``     RO     0         bit i set when macro i failed: 0 to 7 ``coef_b0_lo``, ``coef_b0_hi``, ...
                                            ``coef_b3_hi``, 8 and 9 ``hist0``, ``hist1``, 10 ``ana``, 11 ``syn``
0x08      ``ENABLE_LO``    RW     0         channel enables 0 to 15
0x09      ``ENABLE_HI``    RW     0         channel enables 16 to 31
0x0A      ``LAW_LO``       RW     0         law of channels 0 to 15, 1 for A-law, changed only while ``CONTROL`` bit 0
                                            is set, and a channel's law only while the channel is disabled and was
                                            disabled at the last ``frame_start``
0x0B      ``LAW_HI``       RW     0         law of channels 16 to 31, changed as ``LAW_LO``
0x0C      ``MU``           RW     0x4000    step size, 65536 is 1.0
0x0D      ``DELTA``        RW     0x0100    regularisation, added as ``DELTA * 256``
0x0E      ``POWER_FLOOR``  RW     0x0190    adaptation held off below ``POWER_FLOOR * 256``
0x0F      ``DT_THRESHOLD`` RW     0x0060    near-end activity above this sum of gains (8 bits)
0x10      ``HOLDOFF``      RW     0x07D0    frames of apparent double talk before recovery (11 bits)
0x11      ``RECOVERY``     RW     0x0190    frames of recovery (9 bits)
0x12      ``SX_FLOOR``     RW     0x0010    coupling update held off below this reference band power
0x13      ``GAIN_FLOOR``   RW     0x0001    least band gain (4 bits)
0x14      ``ALC_CONTROL``  RW     0x0001    bit 0 level control enabled
0x15      ``ALC_TARGET``   RW     0x0A00    target level
0x16      ``ALC_NOISE``    RW     0x0100    level below which the gain is held
0x20+c    ``SLOT_MAP[c]``  RW     0x0000    channel c: bit 7 mapped, bits 6:0 slot, changed only while ``CONTROL`` bit 0
                                            is set
========= ================ ====== ========= ==========================================================================

Resets
------

``rst_n`` is asserted asynchronously and released through a reset synchroniser in the core and TDM domains. It must be
low for at least 500 ns with ``clk`` and ``tdm_clk`` running. The first SPI transfer may start 100 ns after ``rst_n``
rises. While ``rst_n`` is low, ``tdm_sout`` and ``tdm_rout`` are in high impedance, ``irq`` and ``bist_fail`` are low,
and no SPI transfer is accepted. ``spi_miso`` follows ``spi_cs_n`` alone: it is driven low while ``spi_cs_n`` is low, in
reset too, and is in high impedance while ``spi_cs_n`` is high. The TDM port and core datapath resets (``CONTROL`` bits
0 and 1) hold their logic in reset while set. After a TDM port reset the first frame pulse starts reception, and the
second hands a whole received frame to the core. ``tdm_fs`` is ignored at the first two rising edges of ``tdm_clk``
after ``rst_n`` or ``CONTROL`` bit 0 is released, and can be at the third. After a core datapath reset every channel is
fresh. The soft resets act at once and need no minimum length, because the two writes that set and clear one lie at
least 1.3 us apart, more than the two ``tdm_clk`` periods of the TDM synchroniser.