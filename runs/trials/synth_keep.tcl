# Carrier 1 registers

# Keep the history input's and the capture's carrier 1 registers apart. They
# take the same data, and merged, one register drives both the squares beside
# the ring and the capture records 160 um east, so that the placer stretches
# the history input between them. Yosys merges no two cells that both carry
# keep.
setattr -set keep 1 txlc_history*/w:car1_i %ci1:+\[Q\] txlc_history*/w:car1_q %ci1:+\[Q\] %u txlc_capture*/w:car1_sample %ci1:+\[Q\] %u t:*dff* %i
select -count t:*dff* a:keep %i
