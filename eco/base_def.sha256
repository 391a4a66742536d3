723c2848edc8567e0f3135039cb4eb53a5c12d88212190a294b9550088fc4a0e  build/flow/final.def
