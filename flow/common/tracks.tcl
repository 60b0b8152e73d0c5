# M6 tracks in phase with M4
# Every routing layer of the kit is on-grid only, and the south row of banks is mirrored
# about x, so a bank's M4 and M6 pins can both meet the top's tracks only if the two grids
# have the same phase modulo 16 nm, in the bank and at the top. The platform puts M6 at
# 16 nm and M4 at 12 nm, so both levels move M6 to 12 nm.
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
