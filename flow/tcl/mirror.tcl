# Cell mirroring

# Mirror cells in a session that reads the stage's legal placement
# optimize_mirroring settles ties between equal flips in the order of the
# database's objects in memory. After a stage's own repairs that order
# differs from session to session, and the engine's placement of two equal
# builds came out with 37,385 and 37,386 cells mirrored (release run of
# 1.0.1). On a database read from disk the result repeats.
set level $::env(LEVEL)
set build build/$level
read_db $build/${mirror_stage}_legal.odb
optimize_mirroring
check_placement -verbose
write_db $build/$mirror_stage.odb
file delete $build/${mirror_stage}_legal.odb
