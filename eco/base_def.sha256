353b299d7d50317061d7d23e12624b2f2949d61b06fc4327f4e785b7f067e1b6  release 1.2 final DEF (commit 5583891)
