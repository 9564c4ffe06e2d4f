# Records in a 64-word ring
#
# The register writes set this channel's RSIZE to 64, so a record is at
# most 32 words. The first END has no store before it and makes a record
# of two words. Then come records of 1 to 6 stored words, and a 70-word
# response that leaves as parts of 30, 30 and 10 words.

        ANDI    d1, d1, 0
        ORI     d1, d1, 0x1100
        END     0x0110

        ANDI    d2, d2, 0
        LOOP    c1, record_end, 6
        ADDI    d2, d2, 1
        LOOP    c0, store_end, d2
        STD     d1
store_end:
        ADDI    d1, d1, 1
record_end:
        END     0x0111

        ANDI    d1, d1, 0
        ORI     d1, d1, 0x4400
        LOOP    c0, long_end, 70
        STD     d1
long_end:
        ADDI    d1, d1, 1
        END     0x0440
        HALT
