# Sustained workload: one crossbar request per core cycle on every channel
#
# Each frame plays 32 steps. At the minimum spacing of 2 core cycles
# these take 64 cycles, and the frame body is 64 instructions that each
# issue one request, so the channel offers a request in every cycle:
#
#   32 drive loads     9 LDQ of transaction words and 23 pattern reads
#    1 header load     LDQ into d0
#   21 pattern reads   into d0, d1 and d2, spread so that no register has
#                      more than three loads outstanding
#   10 record writes   9 stores and the header that END writes
#
# Host rates per channel, with one frame each way per 64 core cycles:
#
#   ingress  one transaction of 10 words (header and 9 drive words)
#            10 / 64 = 0.156 words per core cycle
#   egress   one record of 10 words (header and 9 stores, no padding)
#            10 / 64 = 0.156 words per core cycle
#
# Six channels take and give 0.9375 words per core cycle each way. A host
# port carries one 128-bit beat per host cycle, 400 MHz x 2 words / 850 MHz
# = 0.941 words per core cycle, so both ports run at 99.6% of their peak
# when no bank conflict slows a channel. The queue rings (256 words) absorb
# the small difference for the length of the run.
#
# Pattern reads go to the first 32 words of the channel's own response
# ring. The channel writes them first as a table record, and after that
# only its own records overwrite them, in program order, so every word
# that a pattern read returns is known. d3 holds the ring base.
#
# FRAMES and RBASE are set by the generator (RBASE = 512c + 256).

        BFM     DRIVE, 32 * FRAMES
        ANDI    d3, d3, 0
        ORI     d3, d3, RBASE

        # write the pattern table as a record of 31 words
        ANDI    d1, d1, 0
        INSI    d1, d1, 0x7000 + CHANNEL
        INSI    d1, d1, 0x5A5A
        LOOP    c0, table_end, 31
        STD     d1
table_end:
        ADDI    d1, d1, 0x0321
        END     0x7000 + CHANNEL
        ANDI    d2, d2, 0

        # one transaction and one record per frame
        LOOP    c1, frame_end, FRAMES
        LDA     drive, d3, 0
        LDQ     d0
        LDQ     drive
        LDA     d1, d3, 5
        LDA     drive, d3, 7
        STD     d2
        LDA     drive, d3, 14
        LDA     d1, d3, 16
        LDQ     drive
        STD     d2
        LDA     drive, d3, 21
        LDA     d1, d3, 27
        LDA     drive, d3, 28
        STD     d0
        LDQ     drive
        STD     d2
        LDA     drive, d3, 3
        LDA     d0, d3, 6
        LDA     drive, d3, 10
        STD     d2
        LDQ     drive
        LDA     d1, d3, 17
        LDA     drive, d3, 17
        LDA     d0, d3, 28
        LDA     drive, d3, 24
        LDA     d1, d3, 7
        LDQ     drive
        LDA     d0, d3, 18
        LDA     drive, d3, 31
        LDA     d1, d3, 29
        LDA     drive, d3, 6
        LDA     d0, d3, 8
        LDQ     drive
        LDA     d1, d3, 19
        LDA     drive, d3, 13
        LDA     d2, d3, 30
        LDA     drive, d3, 20
        LDA     d0, d3, 9
        LDQ     drive
        LDA     d2, d3, 20
        LDA     drive, d3, 27
        LDA     d0, d3, 31
        LDA     drive, d3, 2
        LDA     d2, d3, 10
        LDQ     drive
        STD     d1
        LDA     drive, d3, 9
        LDA     d2, d3, 21
        LDA     drive, d3, 16
        STD     d1
        LDQ     drive
        LDA     d0, d3, 0
        LDA     drive, d3, 23
        STD     d1
        LDA     drive, d3, 30
        LDA     d2, d3, 11
        LDA     drive, d3, 5
        STD     d1
        LDA     drive, d3, 12
        LDA     d0, d3, 22
        LDA     drive, d3, 19
        LDA     d0, d3, 1
        LDA     drive, d3, 26
frame_end:
        END     0x7100 + CHANNEL
        HALT
