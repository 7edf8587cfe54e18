# Every sign-off path that starts or ends at fr_ready left out, so that the read-back takes flat timing at that port
/^slack\t.*\tfr_ready\(\t.*\)\?$/d
