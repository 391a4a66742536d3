b81a878115020d21ffef5037e4b96f44721f553541408e40119a15176c5f618c  block layout of release 1.5
