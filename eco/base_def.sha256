a192b8bbe34cd4607db5b75d9cac50730a7901d05fe2d9618b80fa60a3805d7f  block layout of release 1.5
