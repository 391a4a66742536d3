451871ab69eeaf4996e2324d80735a646e9a1d795b54c030a0dc2c8faf97d160  block layout of release 1.7
