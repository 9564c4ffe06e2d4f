# Pointer chase through loaded registers, then a streaming loop
#
# Word 0 of the transaction holds the address of word 20 in bits 11:0, and
# word 20 holds the address of word 33. The other bits are data.

        BFM     DRIVE, 40

        # each load's result is the next load's base
        LDQ     d0
        LDA     d1, d0, 0
        LDA     d2, d1, 0
        DRV     d1
        DRV     d2
        STD     d2

        # interleave register and drive loads of the same words
        LDQ     d1
        LDQ     drive
        LDQ     d1
        DRV     d1

        # stream the rest
        LOOP    c0, stream_end, 36
stream_end:
        LDQ     drive

        END     0x0810
        HALT
