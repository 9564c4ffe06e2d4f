# SOURCE beats from the queue, handshaken by the ready bit of the samples
#
# Both commands are queued before the first step. The transaction is a
# header and 20 beat words. Loads run three words ahead of the stores.

        BFM     SOURCE, 12, capture=beat
        BFM     SOURCE, 8, waits=1, capture=beat

        # header and three words ahead
        LDQ     d0
        LDQ     drive
        LDQ     drive
        LDQ     drive
        STD     d0

        # one sample per completed beat
        LOOP    c0, play_end, 17
        LDQ     drive
play_end:
        STS

        STS
        STS
        STS
        END     0x0200
        HALT
