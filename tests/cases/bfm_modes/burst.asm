# BURST beats with wait states, then a burst captured on every step
#
# The beat words are built in a register and pushed with DRV.

        BFM     BURST, 8, waits=3, capture=beat
        BFM     BURST, 6, capture=3

        # first word 0x0000_0B0B_0000_0000
        ANDI    d1, d1, 0
        INSI    d1, d1, 0x0B0B
        INSI    d1, d1, 0
        INSI    d1, d1, 0

        # three words ahead of the samples
        DRV     d1
        ADDI    d1, d1, 0x0111
        DRV     d1
        ADDI    d1, d1, 0x0111
        DRV     d1
        LOOP    c0, play_end, 11
        ADDI    d1, d1, 0x0111
        DRV     d1
play_end:
        STS

        STS
        STS
        STS
        END     0x0400
        HALT
