# A slow channel: one record built over the whole run
#
# One beat every eight steps, so the record stays open while the other
# channels publish theirs. The host must not wait inside it.

        BFM     BURST, 16, waits=7, capture=beat
        ANDI    d1, d1, 0
        ORI     d1, d1, 0x5500

        # three words ahead of the samples
        DRV     d1
        ADDI    d1, d1, 1
        DRV     d1
        ADDI    d1, d1, 1
        DRV     d1

        LOOP    c0, play_end, 13
        ADDI    d1, d1, 1
        DRV     d1
play_end:
        STS

        STS
        STS
        STS
        END     0x0550
        HALT
