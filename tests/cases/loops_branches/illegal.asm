# An illegal opcode halts the channel
#
# Nothing after the illegal word may run: its command and record would
# show on the pins and at the host.

        BFM     DRIVE, 2
        ANDI    d0, d0, 0
        ORI     d0, d0, 0x1111
        DRV     d0
        DRV     d0
        STD     d0
        END     0x0710

        # opcode 14
        .word   0xE0000000

        ORI     d0, d0, 0x2222
        BFM     DRIVE, 1
        DRV     d0
        STD     d0
        END     0x0711
        HALT
