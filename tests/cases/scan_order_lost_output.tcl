# Bad input for the scan order of the partition: after the new stitch, the
# buffer of scan_out[2] no longer drives the port, so it must be reported
# without a load.
set buffer [$block findInst scan_out_buffer_2]
$buffer setDoNotTouch 0
[$buffer findITerm Y] disconnect
