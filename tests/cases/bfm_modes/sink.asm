# SINK beats, accepted on the valid bit of the samples
#
# The idle word is set before the first command, so that ready is driven
# with known data bits from the first step.

        ANDI    d0, d0, 0
        ORI     d0, d0, 0x51C0
        IDLE    d0
        BFM     SINK, 10, capture=beat
        BFM     SINK, 6, waits=2, capture=beat

        # one sample per accepted beat
        LOOP    c0, store_end, 16
store_end:
        STS

        END     0x0300
        HALT
