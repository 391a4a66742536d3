[[ord::get_db_tech] findLayer via2] setSpacing 0
