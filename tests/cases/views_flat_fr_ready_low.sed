s/^port fr_ready min .*$/port fr_ready min 0.1000/
