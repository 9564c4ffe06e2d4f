# Loops, branches, forwarding and 64-bit constants
#
# Every result is pushed as a drive word, and most are stored in the
# record as well, so a wrong count or value shows on the pins and at the
# host. The transaction holds a loop count (3) and an addend.

.equ    DRIVES, 30

        BFM     DRIVE, DRIVES

        # build 0x0123_4567_89AB_CDEF sixteen bits at a time
        ANDI    d0, d0, 0
        INSI    d0, d0, 0x0123
        INSI    d0, d0, 0x4567
        INSI    d0, d0, 0x89AB
        INSI    d0, d0, 0xCDEF
        DRV     d0
        STD     d0

        # chain of ALU operations, each using the result before it
        ADDI    d1, d0, 1
        XORI    d1, d1, 0x5A5A
        SHLI    d1, d1, 4
        ORI     d1, d1, 0x000F
        SHRI    d2, d1, 8
        ADD     d3, d1, d2
        ADDI    d3, d3, -2
        DRV     d1
        DRV     d2
        DRV     d3
        STD     d3

        # four nested loops: d1 counts 2 x 3 x 2 x 2, d2 counts 2 x 3 x 2
        ANDI    d1, d1, 0
        ANDI    d2, d2, 0
        LOOP    c3, outer_end, 2
        LOOP    c2, middle_end, 3
        LOOP    c1, inner_end, 2
        LOOP    c0, core_end, 2
core_end:
        ADDI    d1, d1, 1
inner_end:
        ADDI    d2, d2, 1
middle_end:
        DRV     d2
        DRV     d1
outer_end:
        STD     d1

        # a count of 0 skips the body
        LOOP    c0, skip_end, 0
        NOP
skip_end:
        ADDI    d1, d1, 0x100
        DRV     d1

        # counts from a register, 5 and then 0
        ANDI    d2, d2, 0
        ORI     d2, d2, 5
        LOOP    c1, five_end, d2
five_end:
        ADDI    d1, d1, 3
        ANDI    d2, d2, 0
        LOOP    c1, zero_end, d2
zero_end:
        ADDI    d1, d1, 0x100
        DRV     d1
        STD     d1

        # a taken branch whose target is the loop end must not cost an iteration
        ANDI    d1, d1, 0
        LOOP    c0, taken_end, 4
        BR      always, taken_end
        ADDI    d1, d1, 0x100
taken_end:
        ADDI    d1, d1, 1
        DRV     d1

        # conditional branches, each taken and not taken
        ANDI    d1, d1, 0
        BR      eqz, d1, eqz_taken
        ORI     d1, d1, 0x01
eqz_taken:
        BR      nez, d1, nez_skipped
        ORI     d1, d1, 0x02
nez_skipped:
        BR      nez, d1, nez_taken
        ORI     d1, d1, 0x04
nez_taken:
        BR      neg, d1, neg_skipped
        ORI     d1, d1, 0x08
neg_skipped:
        SHLI    d2, d1, 60
        BR      neg, d2, neg_taken
        ORI     d1, d1, 0x10
neg_taken:
        BR      eqz, d2, eqz_skipped
        ORI     d1, d1, 0x20
eqz_skipped:
        DRV     d1
        DRV     d2
        STD     d1

        # a loop count taken from a loaded register, and a load used by ALU
        LDQ     d2
        LOOP    c2, loaded_end, d2
loaded_end:
        ADDI    d1, d1, 0x100
        DRV     d1
        LDQ     d3
        ADD     d1, d1, d3
        DRV     d1
        STD     d1

        # a body that branches on its own data on every second pass
        ANDI    d1, d1, 0
        ANDI    d2, d2, 0
        LOOP    c1, alternate_end, 6
        XORI    d2, d2, 1
        BR      eqz, d2, alternate_skip
        ADDI    d1, d1, 0x10
alternate_skip:
        ADDI    d1, d1, 1
alternate_end:
        DRV     d1

        # a loop whose body is one DRV
        LOOP    c3, push_end, 5
push_end:
        DRV     d1

        STD     d1
        WAIT
        END     0x0700
        HALT
