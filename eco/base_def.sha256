5919007f55f0c02775274ba4e6d19fb91b8d774858044411123451d03bd823ab  block layout of release 1.6
