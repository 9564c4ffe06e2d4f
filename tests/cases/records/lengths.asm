# Records of every small length, padded to whole beats
#
# The first END has no store before it and makes a record of two words.
# Then come records of 1 to 6 stored words.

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
        HALT
