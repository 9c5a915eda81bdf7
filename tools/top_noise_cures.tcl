# Crosstalk cures off at the top level

# laypnr buffers nets into the slices, over them and on the resets against coupling
# from their neighbours, although no limit of the specification asks for it. At this
# top the placement took 16,911 buffers with the cures and 11,568 without, and the trial
# global route then overflowed by 2,565 tracks against 7. The setting is kept in the
# database, so every later stage runs without the cures.
set_signoff_parts -noise_cures 0
