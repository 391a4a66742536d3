98878635854fae7d72d86cb6868f83a177c3da4c3181b9c94a8db74bfc83be6c  block layout of release 1.5
